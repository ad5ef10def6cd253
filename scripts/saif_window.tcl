lassign $argv start_name end_name out_name top
if {$top eq ""} {
  puts stderr "usage: tclsh scripts/saif_window.tcl START.saif END.saif OUT.saif TOP"
  exit 2
}

# Both dumps run from time zero, one to the start and one to the end of the
# window, and come from one binary, so they list the same nets in the same
# order. The window is their difference.
set start [open $start_name]
set end [open $end_name]
set out [open $out_name w]
fconfigure $out -buffersize 1048576
set line_number 0
set depth 0
set skip 0
while {[gets $end line] >= 0} {
  incr line_number
  if {[gets $start early] < 0} {
    error "$start_name ends before line $line_number of $end_name"
  }

  # state durations and toggle count of a net
  set format { (%[^ ] (T0 %lld) (T1 %lld) (TZ %lld) (TX %lld) (TB %lld) (TC %lld))}
  if {[scan $line $format name t0 t1 tz tx tb tc] == 7} {
    if {[scan $early $format early_name e0 e1 ez ex eb ec] != 7 || $early_name ne $name} {
      error "line $line_number: $name against [string trim $early]"
    }
    # a net named with the divider is a module wire, never a cell pin, and
    # OpenSTA cannot parse the name
    if {!$skip && [string first / $name] < 0} {
      set indent [string range $line 0 [string first ( $line]-1]
      puts $out "${indent}($name (T0 [expr {$t0 - $e0}]) (T1 [expr {$t1 - $e1}]) (TZ [expr {$tz - $ez}])\
 (TX [expr {$tx - $ex}]) (TB [expr {$tb - $eb}]) (TC [expr {$tc - $ec}]))"
    }
    continue
  }

  if {[regexp {^\(DURATION (\d+)\)$} [string trim $line] -> duration]} {
    regexp {(\d+)} $early -> early_duration
    puts $out "(DURATION [expr {$duration - $early_duration}])"
    continue
  }

  if {$line ne $early} {
    error "line $line_number: [string trim $line] against [string trim $early]"
  }

  # OpenSTA reads one top instance, and Verilator writes packages beside the bench
  set before $depth
  incr depth [expr {[regexp -all {\(} $line] - [regexp -all {\)} $line]}]
  if {$before == 1 && [regexp {^\s*\(INSTANCE (\S+)$} $line -> name]} {
    set skip [expr {$name ne $top}]
  }
  if {$skip} {
    if {$depth == 1} {
      set skip 0
    }
    continue
  }

  # OpenSTA reads a cell name with a divider or brackets only quoted, with
  # those characters escaped as in its own netlist
  if {[regexp {^(\s*)\(INSTANCE (\S+)$} $line -> indent name] && [regexp {[^A-Za-z0-9_]} $name]} {
    set escaped [string map {/ \\\\/ [ \\\\[ ] \\\\]} $name]
    puts $out "${indent}(INSTANCE \"$escaped\" cell"
  } else {
    puts $out $line
  }
}
if {[gets $start early] >= 0} {
  error "$start_name is longer than $end_name"
}
close $start
close $end
close $out
