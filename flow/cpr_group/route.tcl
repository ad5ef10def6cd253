source flow/cpr_group/settings.tcl
load_stage cts
set_routing
set_propagated_clock [all_clocks]

# M7 over u_subcarrier2 and u_subcarrier3 keeps the obstruction from the
# power grid stage, so no top signal is routed there
global_route -congestion_iterations 50 \
  -congestion_report_file $build_dir/route_congestion.rpt -verbose

detailed_route -output_drc $build_dir/route_drc.rpt -droute_end_iter 64 -verbose 1
set file [open $build_dir/route_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $file]]
close $file
if {$violations > 0} {
  save_stage route_unfinished
  error "detailed routing ended with $violations violations, see $build_dir/route_drc.rpt"
}

# ASAP7 has neither antenna rules nor a diode cell, so there is no repair
# step and the check stands alone
check_antennas -report_file $build_dir/route_antennas.rpt

save_stage routed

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
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
