source $::env(ORFS_VARS)
source $::env(PLATFORM_TCL)
set_thread_count $::env(THREADS)
read_db $::env(IN)

# one corner a session: with several loaded, every view gets the slow
# clock-to-output.
set corner $::env(VIEW_CORNER)
switch $corner {
    SS { set libs $::env(SLOW_LIB_FILES) }
    TT { set libs [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] }
    FF { set libs $::env(FAST_LIB_FILES) }
}
foreach lib $libs {
    read_liberty $lib
}

# propagated clock without a driver on the clock port, because
# write_timing_model adds the driver delay to every arc.
set ::partition_views 1
set ::clock_tree_built 1
read_sdc $::env(SDC)

# extracted parasitics
# The kit has one set of extraction rules, so every corner's SPEF comes from
# the same wires and differs only in the name it is written under. A placed
# database has no wires to extract, and its views use estimated parasitics.
set prefix $::env(VIEWS)/$::env(DESIGN_NAME)
if {[info exists ::env(ESTIMATED)]} {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
} else {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef ${prefix}_$corner.spef
    read_spef ${prefix}_$corner.spef
}

set lib ${prefix}_$corner.lib
write_timing_model -library_name $::env(DESIGN_NAME)_$corner -cell_name $::env(DESIGN_NAME) $lib

# The model's arcs are scalar, taken at the drive that the partition's own
# constraints give each input (a BUFx2 beside the pin), so they hold for a
# sharp input only. In run C7 the top brought rst_n to u_subcarrier3 at
# 334 ps of transition, and flat timing read that path 29 ps short while
# timing through these views passed it. Each data input of the view states
# a limit of 80 ps, which the top's repair meets and sign-off checks.
set input_transition_limit 80.0
set stream [open $lib]
set text [read $stream]
close $stream
set lines {}
set pin ""
set limited 0
foreach line [split $text \n] {
  lappend lines $line
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    continue
  }
  if {$pin ne "" && [regexp {^(\s*)direction : input;} $line -> indent]
      && $pin ni {core_clk VDD VSS}} {
    lappend lines "${indent}max_transition : $input_transition_limit;"
    incr limited
  }
  set pin ""
}
if {!$limited} {
  error "no input pin found in $lib"
}
set stream [open $lib w]
puts -nonewline $stream [join $lines \n]
close $stream
puts "$lib: $limited inputs limited to $input_transition_limit ps of transition"

if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $prefix.lef
    write_verilog $prefix.v
}
