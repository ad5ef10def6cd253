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

set ::partition_views 1
read_sdc $::env(SDC)
source $::env(SET_RC_TCL)
estimate_parasitics -placement

write_timing_model -library_name $::env(DESIGN_NAME)_$corner -cell_name $::env(DESIGN_NAME) \
    $::env(VIEWS)/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEWS)/$::env(DESIGN_NAME).lef
}
