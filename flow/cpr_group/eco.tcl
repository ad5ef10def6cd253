# Only new and resized cells move, and only the nets on their pins are
# routed again.
source flow/cpr_group/settings.tcl
load_built_stage routed
set block [ord::get_db_block]

read_parasitics $build_dir/routed.spef

# Rounds of repair on extracted parasitics, until a round starts clean. In
# run T6 rebuilt from a clean checkout, one round left hold at -15.9 ps once
# its nets were routed again and extracted.
proc eco_clean {} {
  with_output_to_variable checks {report_check_types -max_slew -max_capacitance -violators}
  return [expr {[worst_slack -max] >= 0.0 && [worst_slack -min] >= 0.0 && ![string match *VIOLATED* $checks]}]
}

# A register that the tree left on a trunk net, beside leaf buffers, hangs on
# that net's whole wire: in run C10 collect_power[51] sat 120 um from its
# trunk buffer at 69 ps of clock slew at TT. Each such register moves to the
# nearest leaf buffer of its clock.
proc move_trunk_registers {} {
  set block [ord::get_db_block]
  set moved {}
  foreach net [$block getNets] {
    if {![string match clknet_* [$net getName]]} {
      continue
    }
    set clock ""
    set registers {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        continue
      }
      if {[regexp {^clkbuf_leaf_\d+_(.+)$} [$inst getName] -> name]} {
        set clock $name
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend registers $iterm
      }
    }
    if {$clock eq "" || $registers eq {}} {
      continue
    }
    foreach iterm $registers {
      lassign [[$iterm getInst] getLocation] x y
      set best ""
      set best_distance 0
      foreach inst [$block getInsts] {
        if {![string match clkbuf_leaf_*_$clock [$inst getName]]} {
          continue
        }
        lassign [$inst getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $inst
          set best_distance $distance
        }
      }
      set leaf_net [[$best findITerm Y] getNet]
      puts "trunk register [[$iterm getInst] getName] moved from [$net getName] to [$leaf_net getName], [expr {$best_distance / 1000.0}] um away"
      $iterm disconnect
      $iterm connect $leaf_net
      lappend moved $net $leaf_net
    }
  }
  return $moved
}

for {set round 1} {$round <= 4} {incr round} {
  puts "before ECO round $round:"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_check_types -max_slew -max_capacitance -violators
  if {$round > 1 && [eco_clean]} {
    break
  }

  set before [cell_state]
  global_route -start_incremental
  set moved_nets {}
  if {$round == 1} {
    set moved_nets [move_trunk_registers]
  }

  # Slew is repaired to 20% under the limit, because nets that read 5% under
  # it here came out up to 16 ps over it once rerouted and extracted in run T5.
  repair_design -slew_margin 20 -cap_margin 20
  # no buffer is removed, as in the route stage
  repair_timing -setup -setup_margin 5 -repair_tns 100 -max_passes 6 -skip_buffer_removal
  repair_timing -hold -hold_margin 6 -max_buffer_percent 10

  set changed [legalize_changed $before]
  set touched [unroute_changed $before]
  foreach net $moved_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "ECO round $round: [llength $changed] new or resized cells, [llength $touched] nets routed again"
  global_route -end_incremental -congestion_report_file $build_dir/eco_congestion.rpt
  detailed_route_clean eco
  check_antennas -report_file $build_dir/eco_antennas.rpt

  save_stage eco_round
  exec env STAGE=eco_round openroad -no_init -no_splash -exit flow/cpr_group/extract.tcl > $build_dir/eco_extract.log 2>@1
  read_parasitics $build_dir/eco_round.spef
}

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
extract_to $build_dir/final.spef
read_parasitics $build_dir/final.spef
puts "after the ECO:"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators
report_design_area
