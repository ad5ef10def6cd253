source flow/cpr_group/settings.tcl
set_thread_count 1

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

# clock tree path values of a Liberty file by pin, keyed min_rise,
# min_fall, max_rise and max_fall
proc clock_tree_paths {file} {
  set stream [open $file]
  set lines [split [read $stream] \n]
  close $stream
  set paths [dict create]
  set pin ""
  set type ""
  set edge ""
  foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set type ""
    } elseif {[regexp {timing_type : (min|max)_clock_tree_path;} $line -> type]} {
    } elseif {[regexp {timing_type} $line]} {
      set type ""
    } elseif {[regexp {cell_(rise|fall)\(} $line -> edge]} {
    } elseif {$type ne "" && [regexp {values\("([-0-9.eE+]+)"\)} $line -> value]} {
      dict set paths $pin ${type}_$edge $value
    }
  }
  if {![dict size $paths]} {
    error "$file has no clock tree paths"
  }
  dict for {pin values} $paths {
    if {[dict size $values] != 4} {
      error "$file: pin $pin has [dict size $values] of 4 clock tree path values"
    }
  }
  return $paths
}

proc rewrite_clock_tree_paths {file measured} {
  set stream [open $file]
  set lines [split [read $stream] \n]
  close $stream
  set pin ""
  set type ""
  set edge ""
  set replaced 0
  set result {}
  foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set type ""
    } elseif {[regexp {timing_type : (min|max)_clock_tree_path;} $line -> type]} {
    } elseif {[regexp {timing_type} $line]} {
      set type ""
    } elseif {[regexp {cell_(rise|fall)\(} $line -> edge]} {
    } elseif {$type ne "" && [dict exists $measured $pin]
              && [regexp {^(\s*values\(")[-0-9.eE+]+("\);.*)$} $line -> head tail]} {
      set line [format "%s%.5f%s" $head [dict get $measured $pin ${type}_$edge] $tail]
      incr replaced
    }
    lappend result $line
  }
  set expected [expr {4 * [dict size $measured]}]
  if {$replaced != $expected} {
    error "$file: $replaced clock tree path values set, expected $expected"
  }
  set stream [open $file w]
  puts -nonewline $stream [join $result \n]
  close $stream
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

  # write_timing_model gave core_clk a longest clock tree path shorter than
  # its shortest, so both paths of every clock are measured again over its
  # sinks, a partition pin adding the paths of the partition's own view.
  set internal [clock_tree_paths $views_dir/cpr_subcarrier_[setting CORNER].lib]
  set measured [dict create]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set edges [dict create \
      rise [sta::time_sta_ui [lindex [$clock waveform] 0]] \
      fall [sta::time_sta_ui [lindex [$clock waveform] 1]]]
    set paths [dict create min_rise 1e9 min_fall 1e9 max_rise -1e9 max_fall -1e9]
    set sinks 0
    foreach pin [all_registers -clock_pins -clock $clock] {
      set extra [dict create min_rise 0 min_fall 0 max_rise 0 max_fall 0]
      if {[get_property [get_cells -of_objects $pin] ref_name] eq "cpr_subcarrier"} {
        set extra [dict get $internal [get_property $pin lib_pin_name]]
      }
      foreach key {min_rise min_fall max_rise max_fall} {
        set arrival [get_property $pin arrival_$key]
        if {![string is double -strict $arrival]} {
          error "no $key arrival at [get_full_name $pin]"
        }
        set edge [dict get $edges [lindex [split $key _] 1]]
        set delay [expr {$arrival - $edge + [dict get $extra $key]}]
        set bound [expr {[string match min* $key] ? "min" : "max"}]
        dict set paths $key [expr "${bound}([dict get $paths $key], $delay)"]
      }
      incr sinks
    }
    if {!$sinks} {
      error "no clock sinks of $name"
    }
    dict set measured $name $paths
    puts [format "%s: %d sinks, min %.1f and %.1f ps, max %.1f and %.1f ps (rise and fall)" \
      $name $sinks [dict get $paths min_rise] [dict get $paths min_fall] \
      [dict get $paths max_rise] [dict get $paths max_fall]]
  }
  rewrite_clock_tree_paths $file $measured
} else {
  write_sdc -no_timestamp $file
}
