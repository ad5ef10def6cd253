set core_period 888
source [file join [file dirname [info script]] clocks.sdc]

# Symbol ports are closed at 50% so that the south-edge revision needs no new
# cells. scan_en and test_mode are left free so that shift paths get hold repair.
set symbol_budget 0.50
source [file join [file dirname [info script]] interfaces.sdc]

# scan_en and test_mode are static in both sign-off modes and fan out to
# every flop, clock gate and partition, so their own paths are not timed here
set_false_path -from [get_ports {scan_en test_mode}]
