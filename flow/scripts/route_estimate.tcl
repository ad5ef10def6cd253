source flow/scripts/open_stage.tcl
source $::env(FASTROUTE_TCL)

# congestion estimate only, the database is not written
global_route -allow_congestion -verbose -congestion_report_file $::env(REPORTS)/route_estimate_congestion.rpt
estimate_parasitics -global_routing
set report [open $::env(REPORTS)/route_estimate.txt w]
puts $report [format "setup wns %.1f ps, tns %.1f ps after global route" \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
close $report
