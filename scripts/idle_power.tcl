set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set out $::env(OUT)

# typical corner, kit cells and the SRAMs' only view
foreach group {AO INVBUF OA SIMPLE SEQ} {
  foreach file [glob $lib_dir/asap7sc7p5t_${group}_{L,R,SL}VT_TT_nldm_*.lib*] {
    read_liberty $file
  }
}
foreach file [glob $lib_dir/fakeram_256x*.lib] {
  read_liberty $file
}

# flat: the four partitions from their own netlist
read_verilog $out/cpr_subcarrier.v
read_verilog $out/cpr_group.v
link_design cpr_group
read_sdc constraints/cpr_group/func.sdc
if {$::env(CLOCKS) eq "propagated"} {
  set_propagated_clock [all_clocks]
}

read_spef $out/cpr_group.spef
foreach index {0 1 2 3} {
  read_spef -path u_subcarrier$index $out/cpr_subcarrier.spef
}
report_parasitic_annotation

# one session a run, so that no annotation is left from the other
read_saif -scope $::env(SCOPE) $::env(ACTIVITY)
report_activity_annotation
report_power > $out/power_$::env(RUN).txt

# A clock pin that the dump missed is taken to toggle every cycle, which
# would count a closed gate's branch as running.
set unannotated 0
foreach pin [get_pins -hierarchical *] {
  if {[lindex [get_property $pin activity] 2] eq "clock"} {
    incr unannotated
  }
}
puts "clock pins at the clock's own rate, without simulated activity: $unannotated"

# standard cells are every group but the SRAMs
set file [open $out/power_$::env(RUN).txt]
set report [read $file]
close $file
if {![regexp -line {^Macro\s+\S+\s+\S+\s+\S+\s+(\S+)} $report -> macro] ||
    ![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $report -> total]} {
  puts $report
  error "no totals in the power report"
}
puts [format "POWER %s total %.6g macro %.6g cells %.6g" $::env(RUN) $total $macro [expr {$total - $macro}]]
