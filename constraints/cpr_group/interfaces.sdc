set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival core_clk]
set ring_reference [at_mean_arrival ring_clk]
set core_period [get_property [get_clocks core_clk] period]
set ring_period [get_property [get_clocks ring_clk] period]

# symbols in, west edge; the flow may ask less hold time (symbol_input_min)
# and more setup time (symbol_setup_margin, flow.sdc) than sign-off; the
# sign-off modes ask neither
if {![info exists symbol_input_min]} {
  set symbol_input_min 0
}
if {![info exists symbol_setup_margin]} {
  set symbol_setup_margin 0
}
set symbol_max [expr {$symbol_budget * $core_period + $symbol_setup_margin}]
set_input_delay {*}$core_reference -max $symbol_max [get_ports sym_in_*]
set_input_delay {*}$core_reference -min $symbol_input_min [get_ports sym_in_*]

# symbols out, east edge
set_output_delay {*}$core_reference -max $symbol_max [get_ports sym_out_*]
set_output_delay {*}$core_reference -min 0 [get_ports sym_out_*]

# feedback bus
set_output_delay {*}$core_reference -max [expr {0.55 * $core_period}] [get_ports fb_*]
set_output_delay {*}$core_reference -min 0 [get_ports fb_*]

# register ring
set_input_delay {*}$ring_reference -max [expr {0.50 * $ring_period}] [get_ports ring_in_*]
set_input_delay {*}$ring_reference -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring_reference -max [expr {0.50 * $ring_period}] [get_ports ring_out_*]
set_output_delay {*}$ring_reference -min 0 [get_ports ring_out_*]

# scan, chains 0 to 15 on the core clock and chain 16 on the ring clock
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay {*}$core_reference -max [expr {0.50 * $core_period}] $core_scan_in
set_input_delay {*}$core_reference -min 0 $core_scan_in
set_output_delay {*}$core_reference -max [expr {0.50 * $core_period}] $core_scan_out
set_output_delay {*}$core_reference -min 0 $core_scan_out
set_input_delay {*}$ring_reference -max [expr {0.50 * $ring_period}] [get_ports {scan_in[16]}]
set_input_delay {*}$ring_reference -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$ring_reference -max [expr {0.50 * $ring_period}] [get_ports {scan_out[16]}]
set_output_delay {*}$ring_reference -min 0 [get_ports {scan_out[16]}]

# scan and test enables, held by case analysis in the sign-off modes
set_input_delay {*}$core_reference -max [expr {0.50 * $core_period}] [get_ports {scan_en test_mode}]
set_input_delay {*}$core_reference -min 0 [get_ports {scan_en test_mode}]

# resets are asserted asynchronously and reach only the two stages of each
# cpr_reset_sync, and the bypass mux under test_mode. They get a bound of
# one core period in place of a clocked budget, and no hold check.
set_max_delay 888 -from [get_ports {core_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]
