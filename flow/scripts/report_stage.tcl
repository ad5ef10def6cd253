if {[info exists ::env(CLOCK_TREE_BUILT)]} {
    set ::clock_tree_built 1
}
source flow/scripts/open_stage.tcl

# extracted parasitics once routed, read for each corner
if {[info exists ::env(SPEF_PREFIX)]} {
    read_spef -corner slow $::env(SPEF_PREFIX)_SS.spef
    read_spef -corner fast $::env(SPEF_PREFIX)_FF.spef
} else {
    estimate_parasitics -placement
}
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
    if {[$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} continue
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

# clock tree
# With test_mode at 1, OpenSTA passes no clock edge through the root gate, so
# the shift mode has no tree to report.
if {[info exists ::env(CLOCK_TREE_BUILT)] && $::env(MODE) ne "shift"} {
    source flow/scripts/clock_arrival.tcl
    report_clock_skew -setup -digits 1 > ${prefix}_skew.txt
    report_clock_skew -hold -digits 1 >> ${prefix}_skew.txt
    report_clock_latency -digits 1 >> ${prefix}_skew.txt

    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros [$inst getName]
        }
    }
    set registers {}
    foreach pin [all_registers -clock_pins] {
        if {[get_full_name [get_cells -of_objects $pin]] ni $macros} {
            lappend registers [get_full_name $pin]
        }
    }
    set clocks [open ${prefix}_clock.txt w]
    foreach corner $::env(CORNERS) {
        set times [lmap pin $registers {clock_arrival $pin $corner}]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        puts $clocks [format "%-5s %d registers, arrival min %.1f mean %.1f max %.1f ps, spread %.1f ps" $corner \
            [llength $times] [expr {[tcl::mathfunc::min {*}$times] * 1e12}] [expr {$mean * 1e12}] \
            [expr {[tcl::mathfunc::max {*}$times] * 1e12}] \
            [expr {([tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]) * 1e12}]]
        foreach bank $macros {
            set bank_feeders [feeders $bank]
            set bank_time [clock_arrival $bank/clk $corner]
            puts $clocks [format "%-5s %s at %.1f ps, %.1f ps ahead of the earliest of %d feeding registers" $corner \
                $bank [expr {$bank_time * 1e12}] [expr {([earliest $bank_feeders $corner] - $bank_time) * 1e12}] \
                [llength $bank_feeders]]
        }
    }
    close $clocks
}
