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

write_timing_model -library_name $::env(DESIGN_NAME)_$corner -cell_name $::env(DESIGN_NAME) ${prefix}_$corner.lib

if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $prefix.lef
    write_verilog $prefix.v
}
