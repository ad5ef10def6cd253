source flow/cpr_group/settings.tcl
source flow/cpr_group/scan.tcl
load_stage pdn
set_routing
set_dont_use $dont_use

global_placement -density [flow_setting PLACE_DENSITY] -pad_left 1 -pad_right 1 -timing_driven

# the symbol banks held beside their pins go back to the legalizer
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && [[$inst getMaster] getType] eq "CORE"} {
    $inst setPlacementStatus PLACED
  }
}

stitch_scan_chains
repair_tie_fanout -separation 1.0 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 1.0 TIEHIx1_ASAP7_75t_L/H
buffer_ports -inputs -outputs

# The port buffers of the symbol output bus take the name of their port, so
# that the south revision, which may size them up, names them by a pattern
# that holds for any build of this stage.
set renamed 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {![string match sym_out_* [$bterm getName]]} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match output* [[$iterm getInst] getName]]} {
      [$iterm getInst] rename obuf_[string map {[ _ ] ""} [$bterm getName]]
      incr renamed
    }
  }
}
if {$renamed != 514} {
  error "$renamed port buffers on sym_out_*, not 514"
}

estimate_parasitics -placement
repair_design
detailed_placement

repair_timing -setup -setup_margin 0 -repair_tns 100 -max_passes 4
detailed_placement

# No mirroring pass here or in later stages: from the same legal placement
# it mirrored 3,511 to 3,513 cells from run to run, so the top could not be
# rebuilt exactly, for 0.3% of wire length.
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded
report_design_area
save_stage placed
