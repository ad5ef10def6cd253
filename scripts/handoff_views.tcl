source flow/cpr_group/settings.tcl
set_thread_count 1

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

# lines of a Liberty file that hold a clock tree path value, each as
# {index pin key value} with key min_rise, min_fall, max_rise or max_fall
proc clock_tree_path_lines {lines} {
  set found {}
  set pin ""
  set type ""
  set edge ""
  set index 0
  foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set type ""
    } elseif {[regexp {timing_type : (min|max)_clock_tree_path;} $line -> type]} {
    } elseif {[regexp {timing_type} $line]} {
      set type ""
    } elseif {[regexp {cell_(rise|fall)\(} $line -> edge]} {
    } elseif {$type ne "" && [regexp {values\("([-0-9.eE+]+)"\)} $line -> value]} {
      lappend found [list $index $pin ${type}_$edge $value]
    }
    incr index
  }
  return $found
}

proc read_lines {file} {
  set stream [open $file]
  set lines [split [read $stream] \n]
  close $stream
  return $lines
}

proc clock_tree_paths {file} {
  set paths [dict create]
  foreach entry [clock_tree_path_lines [read_lines $file]] {
    lassign $entry index pin key value
    dict set paths $pin $key $value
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
  set lines [read_lines $file]
  set replaced 0
  foreach entry [clock_tree_path_lines $lines] {
    lassign $entry index pin key value
    if {[dict exists $measured $pin]
        && [regexp {^(\s*values\(")[-0-9.eE+]+("\);.*)$} [lindex $lines $index] -> head tail]} {
      lset lines $index [format "%s%.5f%s" $head [dict get $measured $pin $key] $tail]
      incr replaced
    }
  }
  set expected [expr {4 * [dict size $measured]}]
  if {$replaced != $expected} {
    error "$file: $replaced clock tree path values set, expected $expected"
  }
  set stream [open $file w]
  puts -nonewline $stream [join $lines \n]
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
        set bound [lindex [split $key _] 0]
        dict set paths $key [tcl::mathfunc::$bound [dict get $paths $key] $delay]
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
