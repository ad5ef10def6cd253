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
source flow/kit_libs.tcl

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
    foreach file [kit_libs $lib_dir $kit_corner] {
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

# DFFHQx4 and DFFLQx4 have no scan twin
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}

# Stages after the tree count the port budgets from the mean register
# arrival of the built tree, which the SDC reads from clock_tree_built.
proc load_built_stage {name} {
  global dont_use
  set ::clock_tree_built 1
  load_stage $name
  set_routing
  set_dont_use $dont_use
  set_propagated_clock [all_clocks]
}

proc read_parasitics {spef} {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

proc extract_to {spef} {
  global platform_dir
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
}

# A route that ends with violations is saved for a look and stops the stage.
proc detailed_route_clean {name} {
  global build_dir
  detailed_route -output_drc $build_dir/${name}_drc.rpt -droute_end_iter 64 -verbose 1
  set file [open $build_dir/${name}_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
  if {$violations > 0} {
    save_stage ${name}_unfinished
    error "detailed routing ended with $violations violations, see $build_dir/${name}_drc.rpt"
  }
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

  # At 25% the first gcells inside the west pin row overflowed by one track
  # in eight places in run T6, with 16% of all tracks in use, so the
  # horizontal layers that reach the side pins keep more.
  foreach layer {M2 M4 M6} {
    set_global_routing_layer_adjustment $layer 0.15
  }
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

# ECO on a routed database

proc cell_state {} {
  set state {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $state
}

# Cells that kept their master are locked while the new and resized ones
# are legalized, so that only those move.
proc legalize_changed {before} {
  set changed {}
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set same [expr {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]}]
    if {$same && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    } elseif {!$same} {
      lappend changed $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  return $changed
}

# wires of every net on a new, resized or moved cell are taken out
proc unroute_changed {before} {
  set after [cell_state]
  set touched {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [dict get $after $name]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set touched [$net getName] $net
        }
      }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  return [dict keys $touched]
}
