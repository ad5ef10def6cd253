# Closing rounds of the south-edge revision. Each round reads the extracted
# parasitics of the round before it and repairs what they show, until a
# round starts clean, as the base's ECO stage does. The repair round before
# it repairs on the pins round's parasitics with no margin; in run C9 it came
# out at -8.8 ps of setup at SS once its nets were routed again and extracted
# (core_rst to u_output_stage.sym_out_data[6]), and nothing followed it.
# Only new and resized cells move, as in the repair round.
source eco/settings.tcl
load_round $build_dir/repair.odb $build_dir/repair.spef

proc round_clean {} {
  with_output_to_variable checks {report_check_types -max_slew -max_capacitance -violators}
  return [expr {[worst_slack -max] >= 0.0 && [worst_slack -min] >= 0.0 && ![string match *VIOLATED* $checks]}]
}

set rounds 0
for {set round 1} {$round <= 3} {incr round} {
  report_round "before close $round"
  if {[round_clean]} {
    break
  }
  incr rounds
  remove_fillers
  set before [cell_state]

  # margins as in the base's ECO stage, except slew at 10% as in the repair
  # round, for the output bus's port buffers
  global_route -start_incremental
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -setup -setup_margin 5 -repair_tns 100 -max_passes 6 -skip_buffer_removal
  repair_timing -hold -hold_margin 6 -max_buffer_percent 10
  global_route -end_incremental -congestion_report_file $build_dir/close_repair_congestion.rpt

  route_round close$round $before
  save_stage close
  exec env STAGE=close openroad -no_init -no_splash -exit eco/extract.tcl > $build_dir/close_extract.log 2>@1
  read_parasitics $build_dir/close.spef
}
puts "closing rounds: $rounds"
if {$round > 3} {
  report_round "after close"
  puts "closing rounds ended without a clean start"
}

# written ahead of extraction, which drops the router's patches
save_stage final
write_def $build_dir/final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $build_dir/final.v
