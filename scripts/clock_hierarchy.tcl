source flow/cpr_group/settings.tcl

set top_db [expr {[info exists ::env(TOP_DB)] ? $::env(TOP_DB) : "build/cpr_group/cts.odb"}]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set skew_limit 100.0
set insertion_limit 595.0
set sram_offset_min 60.0

set failed 0
proc verdict {name value limit ok} {
  global failed
  if {!$ok} {
    incr failed
  }
  puts [format "%-14s %8.1f ps  limit %6.1f  %s" $name $value $limit [expr {$ok ? "PASS" : "FAIL"}]]
}

# one corner a session, so that no view mixes corners
set view $views_dir/cpr_subcarrier_$corner.lib
foreach file [list $top_db $view] {
  if {![file exists $file]} {
    puts "FAIL $file does not exist"
    exit 1
  }
}
foreach file [kit_libs $corner] {
  read_liberty $file
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $view
read_db $top_db
set ::clock_tree_built 1
read_sdc constraints/cpr_group/func.sdc
set_propagated_clock [all_clocks]
set_parasitics
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}

# A view written before the partition had a tree gives zero for the
# earliest register, and is refused.
lassign [view_tree $view] tree_min tree_max
if {$tree_min <= 0.0 || $tree_max < $tree_min} {
  puts "FAIL $view has no clock tree (earliest register $tree_min ps, latest $tree_max ps)"
  exit 1
}

# latency of a clock pin, midway between the early and the late arrival
proc latency {pin} {
  if {![llength [get_property $pin clocks]]} {
    puts "FAIL [get_full_name $pin] is not reached by a clock"
    exit 1
  }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  return [expr {($early + $late) / 2.0}]
}

proc spread {values} {
  set sorted [lsort -real $values]
  return [list [lindex $sorted 0] [lindex $sorted end]]
}

# top registers, clock gates and macros left out
set block [ord::get_db_block]
set top_latencies {}
set latency_of [dict create]
foreach pin [all_registers -edge_triggered -clock core_clk -clock_pins] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match ICG* $master] || $master in {cpr_subcarrier fakeram_256x64}} {
    continue
  }
  set value [latency $pin]
  lappend top_latencies $value
  dict set latency_of [get_full_name [get_cells -of_objects $pin]] $value
}
lassign [spread $top_latencies] top_min top_max
set mean [expr {[tcl::mathop::+ {*}$top_latencies] / [llength $top_latencies]}]
puts [format "corner %s, %s, partition tree %.1f to %.1f ps from its view" $corner [file tail $top_db] $tree_min $tree_max]
puts [format "%-32s %6d registers  %7.1f to %7.1f ps, mean %.1f" "top" [llength $top_latencies] $top_min $top_max $mean]

set all_min $top_min
set all_max $top_max
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "cpr_subcarrier"} {
    continue
  }
  set name [$inst getName]
  set pin_latency [latency [get_pins $name/core_clk]]
  set first [expr {$pin_latency + $tree_min}]
  set last [expr {$pin_latency + $tree_max}]
  puts [format "%-32s pin %7.1f ps  registers %7.1f to %7.1f ps" $name $pin_latency $first $last]
  set all_min [expr {min($all_min, $first)}]
  set all_max [expr {max($all_max, $last)}]
}

# The SRAMs are clocked ahead of the registers that feed them, and are kept
# out of the register skew.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
    continue
  }
  set name [$inst getName]
  set sram_latency [latency [get_pins $name/clk]]
  set feeding {}
  set inputs {}
  foreach pin [get_pins $name/* -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] ne "clk"} {
      lappend inputs $pin
    }
  }
  foreach start [get_fanin -to $inputs -startpoints_only -flat] {
    set owner [get_cells -quiet -of_objects $start]
    if {$owner ne "" && [dict exists $latency_of [get_full_name $owner]]} {
      set owner [get_full_name $owner]
      lappend feeding [dict get $latency_of $owner]
    }
  }
  set feeding [lsort -unique -real $feeding]
  if {![llength $feeding]} {
    puts "FAIL $name has no register in its fan-in"
    exit 1
  }
  lassign [spread $feeding] feed_min feed_max
  set offset [expr {$feed_min - $sram_latency}]
  puts [format "%-32s clk %7.1f ps  feeding registers %7.1f to %7.1f ps" $name $sram_latency $feed_min $feed_max]
  if {$corner eq "FF"} {
    verdict "sram_offset" $offset $sram_offset_min [expr {$offset >= $sram_offset_min}]
  } else {
    puts [format "%-14s %8.1f ps" "sram_offset" $offset]
  }
}

# registers on the symbol and feedback ports, against the mean of all top registers
set port_offset 0.0
foreach port [get_ports {sym_in_* sym_out_* fb_*}] {
  if {[get_property $port direction] eq "input"} {
    set registers [get_fanout -from $port -endpoints_only -flat]
  } else {
    set registers [get_fanin -to $port -startpoints_only -flat]
  }
  foreach pin $registers {
    set owner [get_cells -quiet -of_objects $pin]
    if {$owner ne "" && [dict exists $latency_of [get_full_name $owner]]} {
      set port_offset [expr {max($port_offset, abs([dict get $latency_of [get_full_name $owner]] - $mean))}]
    }
  }
}
puts [format "%-14s %8.1f ps from the mean" "port_registers" $port_offset]

verdict "skew" [expr {$all_max - $all_min}] $skew_limit [expr {$all_max - $all_min <= $skew_limit}]
verdict "insertion" $all_max $insertion_limit [expr {$all_max <= $insertion_limit}]
if {$failed} {
  exit 1
}
