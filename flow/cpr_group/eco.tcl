# Timing ECO on the routed database, with extracted parasitics at the slow
# and fast corners, then fill and the hand-off files. Only new and resized
# cells move, and only the nets on their pins are routed again.
source flow/cpr_group/settings.tcl
load_stage routed
set_routing
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}
set ::clock_tree_built 1
read_sdc constraints/cpr_group/flow.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

proc cell_state {} {
  set state {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $state
}

foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/routed.spef
}
puts "before the ECO:"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators

set before [cell_state]
global_route -start_incremental

# clock branches stretched across the spine
# The builder stood its level-4 buffers in one column, up to 40 um from their
# registers, and the monitor gate sits 60 um from its delay chain, so in run
# T5 25 register clock pins saw up to 89.6 ps of slew at TT against 60. The
# slow corner reads about 3% more on these wire-bound nets. The loads over
# 55 ps there get a buffer of their own at their centre.
set slow_loads {}
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    continue
  }
  set pin [get_pins -quiet [$inst getName]/CLK]
  if {$pin ne "" && [get_property $pin slew_max] > 55.0} {
    dict lappend slow_loads [[$clock_pin getNet] getName] $clock_pin
  }
}
set clock_buffers 0
dict for {net_name iterms} $slow_loads {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] load_x load_y
    set x [expr {$x + $load_x / [llength $iterms]}]
    set y [expr {$y + $load_y / [llength $iterms]}]
  }
  incr clock_buffers
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net $net_name \
    -load_pins [lmap iterm $iterms {get_pins [[$iterm getInst] getName]/CLK}] \
    -location [list [microns $x] [microns $y]] \
    -buffer_name clock_eco_$clock_buffers -net_name clock_eco_net_$clock_buffers
  [[lindex $iterms 0] getNet] setSigType CLOCK
}
puts "clock buffers added: $clock_buffers"

# Slew is repaired to 20% under the limit, because nets that read 5% under
# it here came out up to 16 ps over it once rerouted and extracted in run T5.
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 5 -repair_tns 100 -max_passes 6
repair_timing -hold -hold_margin 6 -max_buffer_percent 10

# unchanged cells are held while the new and resized ones are legalized
set changed {}
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  } elseif {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# wires of every net on a new, resized or moved cell are taken out
set after [cell_state]
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [dict get $after $name]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
}
foreach {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [llength $changed] new or resized cells, [dict size $touched] nets routed again"
global_route -end_incremental -congestion_report_file $build_dir/eco_congestion.rpt

detailed_route -output_drc $build_dir/eco_drc.rpt -droute_end_iter 64 -verbose 1
set file [open $build_dir/eco_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $file]]
close $file
if {$violations > 0} {
  save_stage eco_unfinished
  error "ECO routing ended with $violations violations, see $build_dir/eco_drc.rpt"
}
check_antennas -report_file $build_dir/eco_antennas.rpt

# Fillers only, because decaps added after routing can break spacing to
# wires. Each threshold voltage needs its own, since the rows are split by
# implant.
filler_placement [concat {*}[lmap vt {L R SL} {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
global_connect
check_placement

# The database and DEF are written ahead of extraction, which drops the
# router's patches
save_stage final
write_def $build_dir/final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $build_dir/final.v
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/final.spef
}
puts "after the ECO:"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators
report_design_area
