source scripts/flat_design.tcl

set skew_limit 100.0
set insertion_limit 595.0
set monitor_lead_min 60.0

set failed 0
proc verdict {name value limit ok} {
  global failed
  if {!$ok} {
    incr failed
  }
  puts [format "%-16s %8.1f ps  limit %6.1f  %s" $name $value $limit [expr {$ok ? "PASS" : "FAIL"}]]
}

read_register_latencies

set all_latencies [dict values $latency_of]
lassign [summary $all_latencies] all_min all_max all_mean
puts [format "corner %s, mode %s, latency midway between early and late arrival" $corner $mode]
puts [format "%-16s %6s %9s %9s %9s" level registers min max mean]
foreach level [lsort [dict keys $level_latencies]] {
  lassign [summary [dict get $level_latencies $level]] low high mean
  puts [format "%-16s %6d %9.1f %9.1f %9.1f" $level [llength [dict get $level_latencies $level]] $low $high $mean]
}
puts [format "%-16s %6d %9.1f %9.1f %9.1f" all [llength $all_latencies] $all_min $all_max $all_mean]

# left out of the register figures
set ring_registers [llength [all_registers -clock ring_clk -clock_pins]]
set clock_gates [llength [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*" *]]
set latches [llength [all_registers -level_sensitive -clock_pins]]
puts "excluded: $ring_registers ring_clk registers (own domain), $clock_gates clock gates (tree cells, not sinks),"
puts "  $latches latches, [llength $srams] SRAM clock pins (clocked early on purpose, listed below)"

# SRAM lead over the registers that feed them, which sit at the SRAM's own level
set leads [dict create fakeram_256x128 {} fakeram_256x64 {}]
foreach sram $srams {
  set name [get_full_name $sram]
  set sram_latency [latency [get_pins $name/clk]]
  set inputs {}
  foreach pin [get_pins $name/* -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] ne "clk"} {
      lappend inputs $pin
    }
  }
  set feeding {}
  foreach start [get_fanin -to $inputs -startpoints_only -flat] {
    set owner [get_cells -quiet -of_objects $start]
    if {$owner ne "" && [dict exists $latency_of [get_full_name $owner]]} {
      lappend feeding [dict get $latency_of [get_full_name $owner]]
    }
  }
  if {![llength $feeding]} {
    fail "$name has no register in its fan-in"
  }
  lassign [summary $feeding] feed_min feed_max
  set lead [expr {$feed_min - $sram_latency}]
  dict lappend leads [get_property $sram ref_name] $lead
  puts [format "%-44s clk %7.1f ps, %4d feeding registers %7.1f to %7.1f ps" $name $sram_latency [llength $feeding] $feed_min $feed_max]
  puts [format "%-16s %8.1f ps" "  sram_lead" $lead]
}

# The partition banks hang on the root buffer's net and lead by less than
# the monitor SRAMs, so their lead is reported only. Hold at the bank pins
# is checked by the flat timing.
set sram_count [dict create fakeram_256x128 [expr {2 * [llength $partitions]}] fakeram_256x64 2]
foreach {ref label} {fakeram_256x128 bank_lead fakeram_256x64 monitor_lead} {
  set values [dict get $leads $ref]
  if {[llength $values] != [dict get $sram_count $ref]} {
    fail "[llength $values] $ref clock pins on core_clk, not [dict get $sram_count $ref]"
  }
  lassign [summary $values] lead
  if {$ref eq "fakeram_256x64" && $corner eq "FF"} {
    verdict $label $lead $monitor_lead_min [expr {$lead >= $monitor_lead_min}]
  } else {
    puts [format "%-16s %8.1f ps  least of %d, reported" $label $lead [llength $values]]
  }
}

# registers on the symbol and feedback ports, against the mean of all
# registers and against the mean of the top's own
lassign [summary [dict get $level_latencies top]] top_min top_max top_mean
set port_registers [dict create]
foreach port [get_ports {sym_in_* sym_out_* fb_*}] {
  if {[get_property $port direction] eq "input"} {
    set registers [get_fanout -from $port -endpoints_only -flat]
  } else {
    set registers [get_fanin -to $port -startpoints_only -flat]
  }
  foreach pin $registers {
    set owner [get_cells -quiet -of_objects $pin]
    if {$owner ne "" && [dict exists $latency_of [get_full_name $owner]]} {
      dict set port_registers [get_full_name $owner] [dict get $latency_of [get_full_name $owner]]
    }
  }
}
lassign [summary [dict values $port_registers]] port_min port_max
puts [format "%-16s %6d %9.1f %9.1f, at most %.1f ps from the mean of all registers, %.1f ps from the top's" \
  "port registers" [dict size $port_registers] $port_min $port_max \
  [expr {max($port_max - $all_mean, $all_mean - $port_min)}] [expr {max($port_max - $top_mean, $top_mean - $port_min)}]]

verdict "skew" [expr {$all_max - $all_min}] $skew_limit [expr {$all_max - $all_min <= $skew_limit}]
verdict "insertion" $all_max $insertion_limit [expr {$all_max <= $insertion_limit}]
if {$failed} {
  exit 1
}
