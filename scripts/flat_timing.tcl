source scripts/flat_design.tcl

# endpoints inside the partitions, for the comparison with the partition alone
set inside {}
foreach pin [all_registers -data_pins] {
  if {[string match u_subcarrier* [get_full_name $pin]]} {
    lappend inside $pin
  }
}
foreach bank [get_cells -hierarchical -filter "ref_name == fakeram_256x128" *] {
  foreach pin [get_pins [get_full_name $bank]/* -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] ne "clk"} {
      lappend inside $pin
    }
  }
}

set paths [setting OUT]/timing_${mode}_${corner}_paths.txt
file delete $paths
set failed 0
foreach {check side} {setup max hold min} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  set count [sta::endpoint_violation_count $side]
  set ok [expr {$worst >= 0.0}]
  if {!$ok} {
    incr failed
  }
  puts [format "%-5s %s %-5s worst %8.1f ps  tns %9.1f ps  %5d violating endpoints  %s" \
    $mode $corner $check $worst $total $count [expr {$ok ? "PASS" : "FAIL"}]]

  # Path ends live only until the next search, so each is read at once.
  set ends [find_timing_paths -path_delay $side -group_path_count 3 -sort_by_slack]
  if {![llength $ends]} {
    fail "$mode $corner has no $check path"
  }
  set lines {}
  foreach end [lrange $ends 0 2] {
    lappend lines [format "      %8.1f  %s -> %s" [get_property $end slack] \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  }
  puts [join $lines \n]
  set end [find_timing_paths -path_delay $side -to $inside]
  puts [format "      %8.1f  worst inside the partitions, at %s" [get_property $end slack] [get_full_name [get_property $end endpoint]]]

  sta::redirect_file_append_begin $paths
  report_checks -path_delay $side -group_path_count 3 -sort_by_slack -format full_clock_expanded -fields {slew cap fanout}
  sta::redirect_file_end
}

# hold at the SRAM input pins, partition banks and monitor SRAMs apart
foreach {group ref count} [list banks fakeram_256x128 [expr {2 * [llength $partitions]}] monitor fakeram_256x64 2] {
  set srams [get_cells -hierarchical -quiet -filter "ref_name == $ref" *]
  if {[llength $srams] != $count} {
    fail "$mode $corner: [llength $srams] $ref found, not $count"
  }
  set pins {}
  foreach sram $srams {
    foreach pin [get_pins -of_objects $sram -filter "direction == input"] {
      if {[get_property $pin lib_pin_name] ne "clk"} {
        lappend pins $pin
      }
    }
  }
  if {![llength $pins]} {
    fail "$mode $corner: no input pin on the $ref"
  }

  # one path end for each path group, the least slack kept
  set worst {}
  foreach end [find_timing_paths -path_delay min -to $pins] {
    set slack [get_property $end slack]
    if {![llength $worst] || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }
  }
  if {![llength $worst]} {
    fail "$mode $corner: no hold check at the $ref pins"
  }
  lassign $worst slack start endpoint
  set ok [expr {$slack >= 0.0}]
  if {!$ok} {
    incr failed
  }
  puts [format "%-5s %s hold  %-7s worst %8.1f ps  %d pins of %d %s  %s" \
    $mode $corner $group $slack [llength $pins] $count $ref [expr {$ok ? "PASS" : "FAIL"}]]
  puts [format "      %8.1f  %s -> %s" $slack $start $endpoint]
}

if {$failed} {
  puts "FAIL flat timing $mode $corner"
  exit 1
}
puts "PASS flat timing $mode $corner"
