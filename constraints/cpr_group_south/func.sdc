set core_period 888
source [file join [file dirname [info script]] .. cpr_group clocks.sdc]

# functional mode: no shift, clock gates and reset synchronizers in use
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# the south-edge revision gives both symbol buses 50% of the period outside
set symbol_budget 0.50
source [file join [file dirname [info script]] .. cpr_group interfaces.sdc]
