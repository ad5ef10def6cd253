source scripts/flat_design.tcl

# share of the period that the partition's constraints leave the top on
# active, from the mean clock arrival at the partition's registers
set share 0.30
set period [get_property [get_clocks core_clk] period]

read_register_latencies

# gating check of each partition's root gate on the active enable, and the
# top's path to the pin against its share; either short fails
set short {}
foreach partition [lsort [lmap cell $partitions {get_full_name $cell}]] {
  set path [find_timing_paths -path_delay max -through [get_pins $partition/active]]
  if {![llength $path] || ![dict exists $level_latencies $partition]} {
    fail "no path through $partition/active, or no register clocked in $partition"
  }
  lassign [summary [dict get $level_latencies $partition]] - - mean
  # A hierarchical pin holds no arrival: the path's first pin inside the
  # partition stands for it.
  set arrival ""
  foreach point [get_property $path points] {
    set name [get_full_name [get_property $point pin]]
    if {[string match $partition/* $name]} {
      set arrival [get_property $point arrival]
      break
    }
  }
  if {$arrival eq ""} {
    fail "the path through $partition/active has no pin inside $partition"
  }
  set top_path [expr {$arrival - $mean}]
  puts [format "%s/active: gating slack %.1f ps from %s to %s; top's path %.1f ps to %s from the mean register clock arrival %.1f ps, share %.1f ps, margin %.1f ps" \
    $partition [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
    $top_path $name $mean [expr {$share * $period}] [expr {$share * $period - $top_path}]]
  if {[get_property $path slack] < 0 || $top_path > $share * $period} {
    lappend short $partition
  }
}
if {[llength $short]} {
  fail "active short of the gating check or of the top's share at [join $short {, }]"
}
