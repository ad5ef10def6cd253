# Repair round of the south-edge revision on the extracted parasitics of the
# round before it. Only new and resized cells move.
source eco/settings.tcl
set from $::env(FROM)
set round $::env(ROUND)
load_round $build_dir/$from.odb $build_dir/$from.spef
set block [ord::get_db_block]
report_round "before $round"

remove_fillers
set before [cell_state]
global_route -start_incremental

# margins as in the base's ECO stage
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 5 -repair_tns 100 -max_passes 6
repair_timing -hold -hold_margin 6 -max_buffer_percent 10

route_round $round $before
save_stage $round

# written ahead of extraction, which drops the router's patches
if {$round eq "final"} {
  write_def $build_dir/final.def
  write_verilog -remove_cells {FILLER* TAPCELL*} $build_dir/final.v
}
