set core_period 10000
source [file join [file dirname [info script]] .. cpr_group clocks.sdc]

# scan shift: every clock gate open, reset synchronizers bypassed
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# the south-edge revision gives both symbol buses 50% of the period outside
set symbol_budget 0.50
source [file join [file dirname [info script]] .. cpr_group interfaces.sdc]
