# bad input for scripts/eco_changes.tcl: 600 of the top's own cells moved one
# site and one register clocked from another leaf net
read_db $::env(IN)
set block [ord::get_db_block]

set moved 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [string match FILLER* [$master getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + 54}] $y
  if {[incr moved] == 600} {
    break
  }
}

set registers {}
foreach inst [$block getInsts] {
  if {[regexp {^SDF} [[$inst getMaster] getName]]} {
    lappend registers $inst
  }
}
set first [[lindex $registers 0] findITerm CLK]
foreach inst [lrange $registers 1 end] {
  set other [[$inst findITerm CLK] getNet]
  if {$other ne [$first getNet]} {
    $first disconnect
    $first connect $other
    puts "[[lindex $registers 0] getName] now clocked from [$other getName]"
    break
  }
}
write_db $::env(OUT)
