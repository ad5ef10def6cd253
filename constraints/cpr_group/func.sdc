set core_period 888
source [file join [file dirname [info script]] clocks.sdc]

# functional mode: no shift, clock gates and reset synchronizers in use
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

set symbol_budget 0.40
source [file join [file dirname [info script]] interfaces.sdc]
