set_thread_count 8

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set build_dir build/cpr_group
if {[info exists ::env(SUBCARRIER_VIEWS)]} {
  set views_dir $::env(SUBCARRIER_VIEWS)
} else {
  set views_dir build/cpr_subcarrier/views
}

# libraries
set lib_dir $platform_dir/lib/NLDM
proc kit_libs {corner} {
  global lib_dir
  set files {}
  foreach vt {LVT RVT SLVT} {
    foreach {group stamp} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
      set name $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${stamp}.lib
      if {[file exists $name.gz]} { set name $name.gz }
      lappend files $name
    }
  }
  return $files
}

proc read_views {} {
  global platform_dir views_dir lib_dir
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform_dir/lef/fakeram_256x64.lef
  read_lef $views_dir/cpr_subcarrier.lef
}

proc read_timing {{corners {slow fast}}} {
  global lib_dir views_dir
  define_corners {*}$corners
  foreach corner $corners {
    set kit_corner [dict get {slow SS typical TT fast FF} $corner]
    foreach file [kit_libs $kit_corner] {
      read_liberty -corner $corner $file
    }
    read_liberty -corner $corner $lib_dir/fakeram_256x64.lib
    read_liberty -corner $corner $views_dir/cpr_subcarrier_$kit_corner.lib
  }
}

# M8 and M9 get the extraction rules' resistance, without which the power
# grid analysis stops
proc set_parasitics {} {
  global platform_dir
  source $platform_dir/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
  set_wire_rc -clock -layer M5
}

proc load_stage {name {corners {slow fast}}} {
  global build_dir
  read_timing $corners
  read_db $build_dir/$name.odb
  read_sdc constraints/cpr_group/flow.sdc
  set_parasitics
}

proc save_stage {name} {
  global build_dir
  write_db $build_dir/$name.odb
}

# values shared with the floorplan check live in config.mk
proc flow_setting {name} {
  set file [open flow/cpr_group/config.mk]
  set text [read $file]
  close $file
  if {![regexp -line "^export $name\\s*\\??=\\s*(.*)\$" $text -> value]} {
    error "flow/cpr_group/config.mk has no $name"
  }
  return [string trim $value]
}

proc set_routing {} {
  set_routing_layers -signal [flow_setting MIN_ROUTING_LAYER]-[flow_setting MAX_ROUTING_LAYER]
  set_routing_layers -clock [flow_setting MIN_CLK_ROUTING_LAYER]-[flow_setting MAX_ROUTING_LAYER]
  set_global_routing_layer_adjustment [flow_setting MIN_ROUTING_LAYER]-[flow_setting MAX_ROUTING_LAYER] 0.25
}

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc dbu {microns} {
  return [ord::microns_to_dbu $microns]
}

proc snap {value grid} {
  return [expr {round(round($value / $grid) * $grid * 1000.0) / 1000.0}]
}

# Earliest and latest register of the partition's own tree, from its view.
# The view takes the earliest at the early derate and the latest at the late
# one, both 5%, so they are brought back to the latency midway between early
# and late that the top's own registers are measured by.
proc view_tree {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set start [string first {pin("core_clk")} $text]
  set end [string first {pin(} $text [expr {$start + 10}]]
  set block [string range $text $start $end]
  set found {}
  foreach kind {min max} {
    set pattern [string map [list KIND $kind] {timing_type : KIND_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"}]
    if {![regexp $pattern $block -> value]} {
      error "$file gives no ${kind}_clock_tree_path on core_clk"
    }
    lappend found $value
  }
  lassign $found earliest latest
  return [list [expr {$earliest / 0.95}] [expr {$latest / 1.05}]]
}
