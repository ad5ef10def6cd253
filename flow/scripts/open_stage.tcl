# platform file lists written by the synthesis run
source $::env(ORFS_VARS)
set_thread_count $::env(THREADS)

if {[file extension $::env(IN)] eq ".odb"} {
    read_db $::env(IN)
} else {
    read_lef $::env(TECH_LEF)
    read_lef $::env(SC_LEF)
    foreach lef $::env(ADDITIONAL_LEFS) {
        read_lef $lef
    }
}

source $::env(PLATFORM_TCL)

# standard cells are read ahead of the macros in each corner, so that the
# session keeps their ps and fF units.
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $lib
    }
}

if {[file extension $::env(IN)] ne ".odb"} {
    read_verilog $::env(IN)
    link_design $::env(DESIGN_NAME)
}

read_sdc $::env(SDC)
source $::env(SET_RC_TCL)

# clock nets are estimated on M5 rather than the platform average, which is
# far more resistive than the layer the tree is routed on.
set_wire_rc -clock -layer M5

set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $::env(REPORTS)
