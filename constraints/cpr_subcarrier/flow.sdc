set_units -time ps -capacitance fF

# core clock
create_clock -name core_clk -period 888 [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# scan enable and test mode stay free here, so that one run repairs the
# functional paths and the hold of the shift paths.
source constraints/cpr_subcarrier/interface.sdc

# the enables change only between shift cycles at 10 ns and are constant in
# functional mode, so here they get the whole period and their fanout trees
# are built for slew rather than speed
set_input_delay {*}$outside -max 0 [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en test_mode}]

# repair splits high-fanout nets into trees only under a fanout limit, and
# otherwise strings slew buffers into chains (32 deep on scan_en)
set_max_fanout 20 [current_design]
