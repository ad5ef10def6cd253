set ::clock_tree_built 1
source flow/scripts/open_stage.tcl
source $::env(FASTROUTE_TCL)

# global route, which stops on any overflow
pin_access
global_route -congestion_report_file $::env(REPORTS)/route_congestion.rpt -verbose
estimate_parasitics -global_routing
set report [open $::env(REPORTS)/global_route.txt w]
foreach name [sta::scenes] {
    set scene [sta::find_scene $name]
    puts $report [format "%-5s setup wns %8.1f ps  tns %10.1f ps  hold wns %8.1f ps" $name \
        [expr {[sta::worst_slack_scene $scene max] * 1e12}] \
        [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] \
        [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
}
close $report

# ASAP7 has no antenna rules, so this is expected to find nothing
repair_antennas
check_antennas -report_file $::env(REPORTS)/route_antennas.txt

# detailed route, on the layers that the platform's routing script set
detailed_route -output_drc $::env(REPORTS)/route_drc.rpt \
    -output_maze $::env(REPORTS)/route_maze.log \
    -drc_report_iter_step 5 \
    -verbose 1
if {![design_is_routed]} {
    error "detailed route left nets unrouted"
}

# fill every row, without decap cells
# Decap cells carry their own M1 and are left out, to avoid spacing
# markers against wires that are already routed.
set fillers {}
foreach master $::env(FILL_CELLS) {
    if {[string match FILLER* $master]} {
        lappend fillers $master
    }
}
filler_placement $fillers
check_placement
global_connect

write_db $::env(OUT)
write_def [file rootname $::env(OUT)].def
write_verilog -remove_cells [lsort -unique [concat $fillers $::env(TAP_CELL_NAME)]] [file rootname $::env(OUT)].v
