set core_period 888
source [file join [file dirname [info script]] clocks.sdc]

# symbol ports closed at 50% so the south-edge revision needs no new cells;
# scan_en and test_mode are left free so that shift paths get hold repair
set symbol_budget 0.50
source [file join [file dirname [info script]] interfaces.sdc]
