set_units -time ps -capacitance fF

# core clock
create_clock -name core_clk -period 888 [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# functional mode holds the scan multiplexers on their data input and leaves
# the clock gates to their enable.
set_case_analysis 0 [get_ports {scan_en test_mode}]

source constraints/cpr_subcarrier/interface.sdc

# scan and test enables
set_input_delay {*}$outside -max $outside_max [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en test_mode}]
