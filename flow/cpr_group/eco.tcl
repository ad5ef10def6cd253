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
repair_design -slew_margin 5 -cap_margin 5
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
