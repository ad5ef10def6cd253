source flow/scripts/open_stage.tcl

global_placement -timing_driven -routability_driven \
    -density $::env(PLACE_DENSITY) \
    -pad_left 1 -pad_right 1
estimate_parasitics -placement

set report [open $::env(REPORTS)/global_place.txt w]
puts $report "worst slack [sta::format_time [sta::worst_slack_cmd max] 1] ps"
puts $report "total negative slack [sta::format_time [sta::total_negative_slack_cmd max] 1] ps"
close $report

write_db $::env(OUT)
