source flow/scripts/open_stage.tcl
estimate_parasitics -placement
set prefix $::env(REPORTS)/$::env(STAGE)_$::env(MODE)

# worst paths
report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 1 > ${prefix}_setup.txt
report_checks -path_delay min -group_path_count 10 -fields {fanout cap slew} -digits 1 > ${prefix}_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > ${prefix}_electrical.txt
check_setup -verbose > ${prefix}_check_setup.txt

set summary [open ${prefix}_summary.txt w]
foreach name [sta::scenes] {
    set scene [sta::find_scene $name]
    puts $summary [format "%-5s setup wns %8.1f ps  tns %10.1f ps  hold wns %8.1f ps" $name \
        [expr {[sta::worst_slack_scene $scene max] * 1e12}] \
        [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] \
        [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
}

# cells, area and threshold mix
set counts {}
set flavours {}
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[$master getType] in {CORE_WELLTAP ENDCAP}} continue
    set cell_area [expr {$cell_area + $area}]
    incr cells
    set module [lindex [split [$inst getName] /] 0]
    if {![string match u_* $module]} {
        set module top
    }
    dict incr counts $module
    regexp {_ASAP7_75t_(\w+)$} [$master getName] -> flavour
    dict incr flavours $flavour
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
puts $summary [format "cells %d, cell area %.1f um2, macro area %.1f um2, core %.1f um2" $cells $cell_area $macro_area $core_area]
puts $summary [format "utilization %.1f%% with macros, %.1f%% of the area beside them" \
    [expr {100 * ($cell_area + $macro_area) / $core_area}] [expr {100 * $cell_area / ($core_area - $macro_area)}]]
dict for {flavour count} $flavours {
    puts $summary [format "threshold %-3s %6d cells %5.1f%%" $flavour $count [expr {100.0 * $count / $cells}]]
}
dict for {module count} $counts {
    puts $summary [format "module %-16s %6d cells" $module $count]
}
close $summary
