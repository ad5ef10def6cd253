source flow/cpr_group/settings.tcl
load_built_stage cts

# M7 over u_subcarrier2 and u_subcarrier3 keeps the obstruction from the
# power grid stage, so no top signal is routed there
global_route -congestion_iterations 50 \
  -congestion_report_file $build_dir/route_congestion.rpt -verbose

# Repair on the global routes: run T4 had none here, and lost 59 ps of
# setup and the slew limit on the reset and enable nets between the tree
# and the routed database.
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/route_congestion_design.rpt
estimate_parasitics -global_routing
global_route -start_incremental
# No buffer is removed: in run T10 the repair took one out of the reset
# tree behind core_rst, and sym_out_data[5] of the output stage was left at
# 2.7 ns of slew and -816 ps.
repair_timing -setup -setup_margin 10 -repair_tns 100 -max_passes 6 -skip_buffer_removal
repair_timing -hold -hold_margin 10 -max_buffer_percent 30
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $build_dir/route_congestion_timing.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators

detailed_route_clean route

# ASAP7 has neither antenna rules nor a diode cell, so there is no repair
# step and the check stands alone
check_antennas -report_file $build_dir/route_antennas.rpt

save_stage routed
