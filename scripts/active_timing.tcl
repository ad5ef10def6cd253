source scripts/flat_design.tcl

# gating check of each partition's root gate on the active enable
foreach partition [lsort [lmap cell $partitions {get_full_name $cell}]] {
  set path [find_timing_paths -path_delay max -through [get_pins $partition/active]]
  if {![llength $path]} {
    fail "no path through $partition/active"
  }
  puts [format "%s/active: slack %.1f ps from %s to %s" $partition [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
