set core_period 10000
source [file join [file dirname [info script]] clocks.sdc]

# scan shift: every clock gate open, reset synchronizers bypassed
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

set symbol_budget 0.40
source [file join [file dirname [info script]] interfaces.sdc]
