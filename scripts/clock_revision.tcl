if {$argc != 4} {
  puts stderr "usage: tclsh $argv0 BASE_LOGS BASE_NETLIST REVISION_LOGS REVISION_NETLIST"
  exit 2
}
lassign $argv base_logs base_netlist revision_logs revision_netlist

# The clock tree is frozen, so the revision may differ from the base only by
# the wires of moved registers and the new extraction.
set tolerance 5.0

set failed 0
proc result {ok line} {
  global failed
  if {!$ok} {
    incr failed
  }
  puts "[expr {$ok ? "PASS" : "FAIL"}] $line"
}

# figures of one log of the clock check, as {name {kind value}}
proc figures {file netlist} {
  if {![file exists $file]} {
    error "$file does not exist: run the clock check of that revision first"
  }
  if {![file exists $netlist] || [file mtime $file] < [file mtime $netlist]} {
    error "$file is older than $netlist or the netlist is missing: run the clock check again"
  }
  set handle [open $file]
  set lines [split [read $handle] \n]
  close $handle

  set found {}
  set sram ""
  set session 0
  set number {(-?[0-9]+(?:\.[0-9]+)?)}
  foreach line $lines {
    if {[regexp "^(top|u_subcarrier\\d|all)\\s+(\\d+)\\s+$number\\s+$number\\s+$number\$" $line -> level count low high mean]} {
      dict set found "$level registers" [list count $count]
      dict set found "$level earliest" [list ps $low]
      dict set found "$level latest" [list ps $high]
      dict set found "$level mean" [list ps $mean]
    } elseif {[regexp "^(\\S+)\\s+clk\\s+$number ps,\\s+(\\d+) feeding registers\\s+$number to\\s+$number ps\$" $line -> sram latency count low high]} {
      dict set found "$sram clock" [list ps $latency]
      dict set found "$sram feeding registers" [list count $count]
    } elseif {[regexp "^\\s+sram_lead\\s+$number ps" $line -> lead]} {
      if {$sram eq ""} {
        error "$file: an SRAM lead without its SRAM"
      }
      dict set found "$sram lead" [list ps $lead]
    } elseif {[regexp "^port registers\\s+(\\d+)\\s+$number\\s+$number," $line -> count low high]} {
      dict set found "port registers" [list count $count]
      dict set found "port registers earliest" [list ps $low]
      dict set found "port registers latest" [list ps $high]
    } elseif {[regexp "^(skew|insertion)\\s+$number ps" $line -> name value]} {
      dict set found $name [list ps $value]
    } elseif {[regexp {(\d+) clock gates} $line -> count]} {
      dict set found "clock gates" [list count $count]
    } elseif {[regexp {^session \S+ \S+: \d+ s, exit [01]$} $line]} {
      set session 1
    }
  }
  if {!$session} {
    error "$file: the session did not end"
  }
  foreach name {"all registers" "top registers" skew insertion "port registers" "clock gates"} {
    if {![dict exists $found $name]} {
      error "$file: no figure for $name"
    }
  }
  return $found
}

foreach corner {SS FF} {
  set log clocks_func_$corner.log
  if {[catch {
    set base [figures $base_logs/$log $base_netlist]
    set revision [figures $revision_logs/$log $revision_netlist]
  } message]} {
    result 0 "$corner: $message"
    continue
  }
  foreach name [lsort -dictionary [lsort -unique [concat [dict keys $base] [dict keys $revision]]]] {
    if {![dict exists $base $name] || ![dict exists $revision $name]} {
      result 0 "$corner $name: only in [expr {[dict exists $base $name] ? "the base" : "the revision"}]"
      continue
    }
    lassign [dict get $base $name] kind before
    lassign [dict get $revision $name] kind after
    if {$kind eq "count"} {
      result [expr {$before == $after}] [format "%s %-44s %8d %8d" $corner $name $before $after]
    } else {
      set change [expr {$after - $before}]
      result [expr {abs($change) <= $tolerance}] [format "%s %-44s %8.1f %8.1f ps  %+6.1f, at most %.1f" \
        $corner $name $before $after $change $tolerance]
    }
  }
}

if {$failed} {
  puts "FAIL clock revision: $failed of the comparisons failed"
  exit 1
}
puts "PASS clock revision: every figure within $tolerance ps of the base"
