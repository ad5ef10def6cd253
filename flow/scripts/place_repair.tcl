source flow/scripts/open_stage.tcl
estimate_parasitics -placement

# port buffers, ties beside their loads
buffer_ports
set tie_lo [lindex $::env(TIELO_CELL_AND_PORT) 0]
set tie_hi [lindex $::env(TIEHI_CELL_AND_PORT) 0]
repair_tie_fanout [lindex [get_lib_pins */$tie_lo/[lindex $::env(TIELO_CELL_AND_PORT) 1]] 0]
repair_tie_fanout [lindex [get_lib_pins */$tie_hi/[lindex $::env(TIEHI_CELL_AND_PORT) 1]] 0]

# slew, capacitance and fanout
repair_design -slew_margin 20 -cap_margin 20
detailed_placement
estimate_parasitics -placement

# setup at the slow corner
repair_timing -setup -setup_margin 0 -repair_tns 100
detailed_placement
check_placement
estimate_parasitics -placement

write_db $::env(OUT)
