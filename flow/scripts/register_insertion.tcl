source $::env(ORFS_VARS)
source $::env(PLATFORM_TCL)
set_thread_count $::env(THREADS)
read_db $::env(IN)
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}

# the clock port undriven, as in the views that the top reads
set ::partition_views 1
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $::env(SPEF)
set_propagated_clock [all_clocks]

# Latency midway between early and late arrival, as the top's tree stage
# measures its own registers. The banks are clocked early on purpose and are
# given apart.
set registers {}
set banks {}
foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
    set latency [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
    if {[string match fakeram_* [get_property [get_cells -of_objects $pin] ref_name]]} {
        lappend banks $latency
    } else {
        lappend registers $latency
    }
}
if {![llength $registers] || ![llength $banks]} {
    error "[llength $registers] registers and [llength $banks] banks on core_clk"
}

set file [open $::env(OUT) w]
puts $file "corner SS"
puts $file "registers [llength $registers]"
puts $file [format "register_mean %.1f" [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]]
puts $file [format "register_min %.1f" [tcl::mathfunc::min {*}$registers]]
puts $file [format "register_max %.1f" [tcl::mathfunc::max {*}$registers]]
puts $file [format "bank_mean %.1f" [expr {[tcl::mathop::+ {*}$banks] / [llength $banks]}]]
close $file
