source flow/cpr_group/settings.tcl
set mode $::env(MODE)
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "placed"}]
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "slow fast"}]
read_timing $corners
read_db $build_dir/$stage.odb
if {$stage ne "placed"} {
  set ::clock_tree_built 1
}
read_sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/cpr_group/$mode.sdc"}]
set_parasitics
if {$stage eq "final"} {
  foreach corner $corners {
    read_spef -corner $corner $build_dir/final.spef
  }
} else {
  estimate_parasitics -placement
}

report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
set suffix [expr {[llength $corners] == 1 ? "_$corners" : ""}]
report_checks -path_delay max -corner [lindex $corners 0] -path_group core_clk -group_path_count 20 -endpoint_path_count 1 -fields {fanout cap slew} > $build_dir/${mode}${suffix}_setup_paths.txt
report_checks -path_delay min -corner [lindex $corners end] -group_path_count 5 > $build_dir/${mode}${suffix}_hold_paths.txt

# worst paths through the symbol ports
foreach {name direction} {sym_in -from sym_out -to} {
  foreach delay {max min} {
    set path [find_timing_paths -path_delay $delay $direction [get_ports ${name}_*] -corner [lindex $corners 0]]
    puts [format "%s %s slack %.1f ps" $name $delay [get_property $path slack]]
  }
}

# cell counts and utilization, sign-off style (cells, taps and macros over the core)
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set used 0.0
array set count {logic 0 buffer 0 flop 0 physical 0 macro 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match FILLER* [$master getName]]} {
    continue
  }
  set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  set name [$master getName]
  if {[$master isBlock]} {
    incr count(macro)
  } elseif {[$master getType] ne "CORE"} {
    incr count(physical)
  } elseif {[regexp {^(SDF|DFF)} $name]} {
    incr count(flop)
  } elseif {[regexp {^(BUF|HB|TIE)} $name]} {
    incr count(buffer)
  } else {
    incr count(logic)
  }
}
puts [format "cells: %d flops, %d logic, %d buffers and ties, %d taps and endcaps, %d macros" \
  $count(flop) $count(logic) $count(buffer) $count(physical) $count(macro)]
puts [format "utilization: %.1f%% of %.0f um2" [expr {100.0 * $used / $core_area}] $core_area]
