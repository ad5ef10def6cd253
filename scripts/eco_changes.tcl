source scripts/scan_trace.tcl
set limit_pct 3.0

proc open_db {path} {
  if {![file exists $path]} {
    error "$path does not exist"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return [[$db getChip] getBlock]
}

proc own_cell {inst} {
  set master [$inst getMaster]
  return [expr {[$master getType] eq "CORE" && ![string match FILLER* [$master getName]]}]
}

proc register {inst} {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

# chain and position of every register of this level, through the partitions' own chains
proc chain_positions {block} {
  set positions {}
  set limit [llength [$block getInsts]]
  for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set index 0
    while {1} {
      set sinks [scan_sinks $net]
      if {[llength $sinks] != 1} {
        error "chain $chain breaks after $index registers"
      }
      set sink [lindex $sinks 0 0]
      if {[string match *dbBTerm* $sink]} {
        if {[$sink getName] ne "scan_out\[$chain\]"} {
          error "chain $chain ends at [$sink getName]"
        }
        break
      }
      set inst [$sink getInst]
      if {[[$inst getMaster] isBlock]} {
        regexp {\[(\d+)\]} [[$sink getMTerm] getName] -> inner
        set net [[$inst findITerm "scan_out\[$inner\]"] getNet]
        continue
      }
      dict set positions [$inst getName] [list $chain $index]
      incr index
      if {$index > $limit} {
        error "chain $chain loops"
      }
      set net [[$inst findITerm QN] getNet]
    }
  }
  return $positions
}

set base [open_db $::env(BASE)]
set revision [open_db $::env(REVISION)]
set failed 0

# cells added, moved, resized and removed among the level's own standard cells
set own 0
foreach inst [$base getInsts] {
  if {[own_cell $inst]} {
    incr own
  }
}
set added {}
set moved {}
set resized {}
foreach inst [$revision getInsts] {
  if {![own_cell $inst]} {
    continue
  }
  set start [$base findInst [$inst getName]]
  if {$start eq "NULL"} {
    lappend added [$inst getName]
    continue
  }
  if {[$inst getLocation] ne [$start getLocation] || [$inst getOrient] ne [$start getOrient]} {
    lappend moved [$inst getName]
  }
  if {[[$inst getMaster] getName] ne [[$start getMaster] getName]} {
    lappend resized [$inst getName]
  }
}
set removed {}
foreach inst [$base getInsts] {
  if {[own_cell $inst] && [$revision findInst [$inst getName]] eq "NULL"} {
    lappend removed [$inst getName]
  }
}
set changed [expr {[llength $added] + [llength $moved]}]
set share [expr {100.0 * $changed / $own}]
puts [format "own standard cells of the base: %d (taps and fill aside)" $own]
puts [format "added %d, moved %d, resized %d, removed %d" [llength $added] [llength $moved] [llength $resized] [llength $removed]]
if {$share <= $limit_pct} {
  puts [format "PASS changes: %d cells added or moved, %.2f%% of %d (at most %.1f%%)" $changed $share $own $limit_pct]
} else {
  puts [format "FAIL changes: %d cells added or moved, %.2f%% of %d (at most %.1f%%)" $changed $share $own $limit_pct]
  incr failed
}

# registers: none added or removed, each on its base clock net and chain position
set base_chains [chain_positions $base]
set revision_chains [chain_positions $revision]
set registers 0
set moved_registers 0
set faults {}
foreach inst [$base getInsts] {
  if {![register $inst]} {
    continue
  }
  incr registers
  set name [$inst getName]
  set other [$revision findInst $name]
  if {$other eq "NULL"} {
    lappend faults "$name removed"
    continue
  }
  if {$name in $moved} {
    incr moved_registers
  }
  set clock [[[$inst findITerm CLK] getNet] getName]
  set other_net [[$other findITerm CLK] getNet]
  if {$other_net eq "NULL" || [$other_net getName] ne $clock} {
    lappend faults "$name clocked from [expr {$other_net eq "NULL" ? "nothing" : [$other_net getName]}], not $clock"
  }
  set position [expr {[dict exists $base_chains $name] ? [dict get $base_chains $name] : "none"}]
  set other_position [expr {[dict exists $revision_chains $name] ? [dict get $revision_chains $name] : "none"}]
  if {$position ne $other_position} {
    lappend faults "$name at chain position {$other_position}, not {$position}"
  }
}
foreach name $added {
  if {[register [$revision findInst $name]]} {
    lappend faults "$name added"
  }
}
foreach fault [lrange $faults 0 19] {
  puts "  $fault"
}
if {[llength $faults] == 0} {
  puts "PASS registers: $registers on their base clock nets and chain positions, $moved_registers of them moved"
} else {
  puts "FAIL registers: [llength $faults] faults among $registers registers"
  incr failed
}

if {$failed} {
  exit 1
}
