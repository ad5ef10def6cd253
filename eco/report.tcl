# timing of a database at the revision's sign-off constraints, one mode and
# corner a session as the sign-off command times them
source eco/settings.tcl
set mode $::env(MODE)
set corner $::env(CORNER)
set ::clock_tree_built 1
read_timing $corner
read_db $::env(DB)
read_sdc constraints/cpr_group_south/$mode.sdc
set_parasitics
read_spef -corner $corner $::env(SPEF)

puts [format "%s %s setup %.1f ps" $mode $corner [worst_slack -corner $corner -max]]
puts [format "%s %s hold %.1f ps" $mode $corner [worst_slack -corner $corner -min]]
puts [format "%s %s tns %.1f ps" $mode $corner [total_negative_slack -corner $corner -max]]
foreach {name direction} {sym_in -from sym_out -to} {
  foreach delay {max min} {
    set path [find_timing_paths -path_delay $delay $direction [get_ports ${name}_*] -corner $corner]
    if {$path eq ""} {
      puts "$mode $corner $name $delay: no constrained path"
    } else {
      puts [format "%s %s %s %s slack %.1f ps" $mode $corner $name $delay [get_property $path slack]]
    }
  }
}
puts [format "%s %s slew violations %d, capacitance violations %d" $mode $corner \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
report_check_types -max_slew -max_capacitance -violators
