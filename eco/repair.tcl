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

# The output bus is bound by the resistance of its long drop, so
# repair_design, which judges a repaired net without parasitics (EST-0027),
# took the bus nets for mended and changed nothing. Each port buffer of the
# bus that reads over 90% of the library's 320 ps slew limit at the slow
# corner is resized by hand. Only these nets are routed again, and with a
# stronger driver, so 10% is kept in place of the base's 20%.
set resized_ports 0
foreach bterm [output_bterms] {
  foreach iterm [[$bterm getNet] getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set slew [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slew_max]
    if {$slew > 0.9 * 320.0} {
      puts [format "%s drives %s at %.1f ps" [$inst getName] [$bterm getName] $slew]
      replace_cell [$inst getName] BUFx4_ASAP7_75t_L
      incr resized_ports
    }
  }
}
puts "port buffers resized: $resized_ports"

# the rest as in the base's ECO stage, except that no buffer of the base is
# removed, since the base placement is frozen
# Timing repair runs inside an incremental global route, as in the base's
# ECO stage: without it, the first resize of run T10's revision stopped
# OpenROAD with a segmentation fault in the global router's callback
# (grt::GlobalRouter::addDirtyNet from dbInst::swapMaster).
repair_design -slew_margin 10 -cap_margin 10
global_route -start_incremental
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_passes 6 -skip_buffer_removal
repair_timing -hold -hold_margin 0 -max_buffer_percent 10
global_route -end_incremental -congestion_report_file $build_dir/${round}_repair_congestion.rpt

route_round $round $before
save_stage $round
