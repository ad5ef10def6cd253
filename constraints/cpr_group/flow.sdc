set core_period 888
source [file join [file dirname [info script]] clocks.sdc]

# Symbol ports are closed at 50% so that the south-edge revision needs no new
# cells. scan_en and test_mode are left free so that shift paths get hold repair.
set symbol_budget 0.50
# Hold on the symbol inputs is repaired on placed wires with a 10 ps margin,
# and the routed wires add more: run C6 signed off with +21.4 ps of hold on
# sym_in_* at FF. In run T8 the mean register clock arrival came 2.8 ps
# earlier at FF than in C6, and a sixth hold buffer on most of the 512 input
# bits overfilled the routing at the west edge beside the input bank (217
# global routing overflows). The flow therefore counts symbol inputs from
# 5 ps after the mean arrival for hold; sign-off counts them from the mean.
set symbol_input_min 5.0
# Sign-off counts the symbol budgets from the mean clock arrival at the
# registers that it sees, the top's own and the partitions' clock pins.
# Flat timing counts them from the mean over every register of the block,
# and in run C7 the partitions' registers came 7.4 ps later on average than
# the top's (u_subcarrier2 and u_subcarrier3 by 13 to 18 ps), so that
# sym_in_data[233] of the south-edge revision passed sign-off by 2.9 ps and
# missed flat timing by 4.2 ps. The flow asks 10 ps more on both buses.
set symbol_setup_margin 10.0
source [file join [file dirname [info script]] interfaces.sdc]

# scan_en and test_mode are static in both sign-off modes and fan out to
# every flop, clock gate and partition, so their own paths are not timed here
set_false_path -from [get_ports {scan_en test_mode}]
