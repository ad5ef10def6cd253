create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the monitor SRAMs have a typical view only, so they carry twice the derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# ring to core: held seeds, gain and fetch address behind the load and
# request toggles, and the ring reset flag. Every bit ends in a cpr_sync
# first stage or in a register enabled from one, so only the skew against
# the toggle matters. One core period keeps the held data settled before
# the second synchronizer stage can act on the toggle.
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk] 888
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# core to ring: held fetch word behind the acknowledge toggle, and the core
# reset for FETCH_STATUS. Bounded like the other direction for the same reason.
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk] 888
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
