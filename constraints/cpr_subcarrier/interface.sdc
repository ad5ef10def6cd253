set period [get_property [get_clocks core_clk] period]

# port drive and load
set_load 5 [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs -no_clocks]

# the abstract views are written with an ideal clock port, because
# write_timing_model adds the driver delay to every arc.
if {![info exists ::partition_views]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports core_clk]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the delay line banks have only a typical view, so they get twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set outside_max [expr {0.65 * $period}]

# symbol stream
set_input_delay {*}$outside -max $outside_max [get_ports {sym_in_*}]
set_input_delay {*}$outside -min 0 [get_ports {sym_in_*}]
set_output_delay {*}$outside -max $outside_max [get_ports {sym_out_*}]
set_output_delay {*}$outside -min 0 [get_ports {sym_out_*}]

# block estimates to the top, fitted estimates back
set_output_delay {*}$outside -max $outside_max [get_ports {blk_*}]
set_output_delay {*}$outside -min 0 [get_ports {blk_*}]
set_input_delay {*}$outside -max $outside_max [get_ports {est_*}]
set_input_delay {*}$outside -min 0 [get_ports {est_*}]

# reset and configuration
set_input_delay {*}$outside -max $outside_max [get_ports {rst_n sc_index* pilot_seed_*}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n sc_index* pilot_seed_*}]

# the root clock gate takes active on a clock that is early by the insertion
# delay, so the partition keeps 70% of the period for it.
set_input_delay {*}$outside -max [expr {0.30 * $period}] [get_ports active]
set_input_delay {*}$outside -min 0 [get_ports active]

# scan chains
set_input_delay {*}$outside -max $outside_max [get_ports {scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in*}]
set_output_delay {*}$outside -max $outside_max [get_ports {scan_out*}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out*}]
