source flow/cpr_group/settings.tcl
set_thread_count 1

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

set view [setting VIEW]
set file [setting FILE]

# abstract
if {$view eq "lef"} {
  read_db [setting DB]
  write_abstract_lef -bloat_occupied_layers $file
  exit
}

# Liberty at one corner, constraints at both sign-off corners
switch $view {
  liberty { set corners [list [dict get {SS slow TT typical FF fast} [setting CORNER]]] }
  sdc { set corners {slow fast} }
  default { error "VIEW is lef, liberty or sdc, not $view" }
}
read_timing $corners
read_db [setting DB]
foreach corner $corners {
  read_spef -corner $corner [setting SPEF]
}

# write_timing_model adds the clock port's driver delay to every arc, so in
# this session the driving cell of the constraints reaches the data ports only.
if {$view eq "liberty"} {
  rename set_driving_cell sdc_set_driving_cell
  proc set_driving_cell {args} {
    set data_ports [all_inputs -no_clocks]
    set ports [lmap port [lindex $args end] {expr {$port in $data_ports ? $port : [continue]}}]
    if {[llength $ports]} {
      sdc_set_driving_cell {*}[lrange $args 0 end-1] $ports
    }
  }
}

# budgets count from the mean register arrival of the built tree
set ::clock_tree_built 1
read_sdc [setting SDC]
set_propagated_clock [all_clocks]

if {$view eq "liberty"} {
  write_timing_model -library_name [setting LIBRARY] -cell_name [[ord::get_db_block] getName] $file
} else {
  write_sdc -no_timestamp $file
}
