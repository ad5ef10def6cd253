proc fail {message} {
  puts "FAIL $message"
  exit 1
}

# The latency of a clock pin is taken midway between its early and late
# arrival, so that the 5% derates on both sides cancel.
proc latency {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  return [expr {($early + $late) / 2.0}]
}

# lowest, highest and mean of a list
proc summary {values} {
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [lindex $sorted 0] [lindex $sorted end] $mean]
}

# Clock latency of every register clocked by core_clk, as latency_of
# (register to latency) and level_latencies (partition copy or "top" to its
# registers' latencies). The SRAMs are edge-triggered too, but are clocked
# early on purpose: they go to srams, to be measured apart.
proc read_register_latencies {} {
  global latency_of level_latencies srams
  set latency_of [dict create]
  set level_latencies [dict create]
  set srams {}
  foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[string match fakeram_* [get_property $cell ref_name]]} {
      lappend srams $cell
      continue
    }
    set name [get_full_name $cell]
    set value [latency $pin]
    dict set latency_of $name $value
    set level [expr {[regexp {^(u_subcarrier\d+)/} $name -> partition] ? $partition : "top"}]
    dict lappend level_latencies $level $value
  }
  if {![dict size $latency_of]} {
    fail "no register is clocked by core_clk"
  }
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

set corner [setting CORNER]
set mode [setting MODE]
set sdc [setting SDC]
set top_netlist [setting TOP_NETLIST]
set top_spef [setting TOP_SPEF]
set partition_netlist [setting PARTITION_NETLIST]
set partition_spef [setting PARTITION_SPEF]
set lib_dir [setting FLOW_HOME]/platforms/asap7/lib/NLDM
foreach file [list $top_netlist $top_spef $partition_netlist $partition_spef $sdc] {
  if {![file readable $file]} {
    fail "$file can't be read"
  }
}
suppress_msg 1212

# The kit's clock gates give their falling CLK to GCLK arc the condition
# (ENA) + (!ENA * SE), and OpenSTA then passes no clock through a gate whose
# SE is held at 1, which leaves every register behind it untimed in shift.
# The condition is dropped in a copy of the view that lives for the session.
proc read_clock_gates {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  regsub -all {(timing_type : combinational_fall;\s*\n)\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\n} $text {\1} text
  set copy [setting OUT]/[pid]_[file tail $file]
  set handle [open $copy w]
  puts -nonewline $handle $text
  close $handle
  read_liberty $copy
  file delete $copy
}

# kit libraries of one corner, first so that the session works in ps
source flow/kit_libs.tcl
foreach file [kit_libs $lib_dir $corner] {
  if {[string match *_SEQ_* [file tail $file]]} {
    read_clock_gates $file
  } else {
    read_liberty $file
  }
}

# the SRAMs have a typical view only
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram_256x128.lib

# Both netlists are read and the partition is left without a Liberty view,
# so every copy is a hierarchical instance timed through its own cells.
read_verilog $top_netlist
read_verilog $partition_netlist
link_design cpr_group

set partitions [get_cells -quiet -filter "ref_name == cpr_subcarrier" *]
if {[llength $partitions] != 4} {
  fail "$top_netlist has [llength $partitions] copies of cpr_subcarrier, not 4"
}
foreach partition $partitions {
  if {![get_property $partition is_hierarchical]} {
    fail "[get_full_name $partition] is a leaf cell, not the netlist of $partition_netlist"
  }
}

# Filler and tap cells have no Liberty view and no pins, and are the only
# black boxes allowed.
set physical_cells 0
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical] || [get_property $cell liberty_cell] ni {"" NULL}} {
    continue
  }
  if {[llength [get_pins -quiet -of_objects $cell]]} {
    fail "[get_full_name $cell] ([get_property $cell ref_name]) has no Liberty cell"
  }
  incr physical_cells
}
puts "netlists: [llength $partitions] partition copies linked, $physical_cells filler and tap cells without timing"

# parasitics, the partition extraction once for every copy
read_spef $top_spef
foreach partition $partitions {
  read_spef -path [get_full_name $partition] $partition_spef
}

# A driver without parasitics fails unless its net has no load, as on the
# tree's dummy loads and on flop outputs left unused after the scan swap.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set dangling 0
foreach line [split $annotation \n] {
  if {![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  set net [get_nets -quiet -of_objects [get_pins $name]]
  set connected [expr {$net in {"" NULL} ? {} : [get_pins -quiet -of_objects $net]}]
  if {[llength $connected] > 1} {
    fail "$name drives [expr {[llength $connected] - 1}] pins and has no parasitics"
  }
  incr dangling
}
if {![regexp {Found (\d+) partially unannotated} $annotation -> partial] || $partial} {
  puts $annotation
  fail "parasitics are incomplete"
}
puts "parasitics: every loaded net annotated, $dangling drivers without load left out"

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# The banks have a typical view only. The partition's constraints double
# their derate, and the top's, which alone are read here, do not.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# every register must see a clock, or its paths go untimed without a word
sta::redirect_string_begin
check_setup -no_clock
set unclocked [sta::redirect_string_end]
if {[regexp {There (?:is|are) (\d+) unclocked} $unclocked -> count]} {
  fail "$count register clock pins see no clock"
}

# An endpoint without a check fails too, except the registers behind the
# reset pins, which the constraints bound by set_max_delay with no hold check.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set unconstrained [sta::redirect_string_end]
set reset_endpoints 0
foreach line [split $unconstrained \n] {
  if {![regexp {^  (\S+)$} $line -> name]} {
    continue
  }
  set endpoint [get_pins -quiet $name]
  if {$endpoint eq ""} {
    set endpoint [get_ports $name]
  }
  set end [find_timing_paths -to $endpoint -path_delay max]
  if {$end eq "" || [get_full_name [get_property $end startpoint]] ni {core_rst_n ring_rst_n}} {
    fail "$name is not timed"
  }
  incr reset_endpoints
}
puts "constraints: every register clocked, every endpoint timed ($reset_endpoints behind the reset pins for setup only)"
