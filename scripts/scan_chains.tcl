read_db $::env(DB)
set block [ord::get_db_block]
set chains $::env(CHAINS)

# a partition's chains, as traced from its own database
set partition_chains {}
if {[info exists ::env(PARTITION_TABLE)]} {
  set file [open $::env(PARTITION_TABLE)]
  foreach line [split [read $file] "\n"] {
    if {[llength $line] == 3} {
      lassign $line chain flops inversions
      dict set partition_chains $chain [list $flops $inversions]
    }
  }
  close $file
}

source scripts/scan_trace.tcl

set table [open $::env(TABLE) w]
set report [open $::env(REPORT) w]
set broken 0
set chained 0
set instances [llength [$block getInsts]]
for {set chain 0} {$chain < $chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops 0
  set own 0
  set inversions 0
  set through {}
  while {1} {
    set sinks [scan_sinks $net]
    if {[llength $sinks] != 1} {
      if {[llength $sinks]} {
        set end "a fork into [llength $sinks] scan inputs"
      } elseif {$net eq "NULL"} {
        set end "an unconnected pin"
      } else {
        set end "an open net [$net getName]"
      }
      break
    }
    lassign [lindex $sinks 0] sink path_inversions
    incr inversions $path_inversions
    if {[string match *dbBTerm* $sink]} {
      set end [$sink getName]
      break
    }
    set inst [$sink getInst]
    if {[[$inst getMaster] isBlock]} {
      set pin [[$sink getMTerm] getName]
      regexp {\[(\d+)\]} $pin -> partition_chain
      if {![dict exists $partition_chains $partition_chain]} {
        set end "[$inst getName]/$pin, whose chain is not known"
        break
      }
      lassign [dict get $partition_chains $partition_chain] partition_flops partition_inversions
      incr flops $partition_flops
      incr inversions $partition_inversions
      lappend through "[$inst getName] chain $partition_chain ($partition_flops flops)"
      set net [[$inst findITerm "scan_out\[$partition_chain\]"] getNet]
      continue
    }
    incr flops
    incr own
    incr chained
    # every SDFH stores D or SI and drives QN only, so it inverts
    incr inversions
    set net [[$inst findITerm QN] getNet]
    if {$own > $instances} {
      set end "a loop"
      break
    }
  }
  if {$end ne "scan_out\[$chain\]"} {
    incr broken
    puts $report "chain $chain: broken, ends at $end after $flops flops"
  } else {
    puts $report "chain $chain: $flops flops, $inversions inversions, $own of this level[expr {[llength $through] ? ", through [join $through {, }]" : ""}]"
  }
  puts $table "$chain $flops $inversions"
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
puts $report "scan flops in chains: $chained of $scan_flops"
close $table
close $report

if {$broken || $chained != $scan_flops} {
  puts "scan chains: $broken broken, $chained of $scan_flops scan flops chained"
  exit 1
}
