source flow/cpr_group/settings.tcl
load_stage placed
set_routing

global_route -congestion_iterations 50 -allow_congestion \
  -congestion_report_file $build_dir/congestion.rpt -verbose
save_stage groute
