read_db $::env(DB)
set block [ord::get_db_block]
set die [$block getDieArea]

proc um {value} {
  return [format %.3f [ord::dbu_to_microns $value]]
}

# each pin by the die edge that its shape touches, in order along that edge
set rows {}
foreach bterm [$block getBTerms] {
  set pins [$bterm getBPins]
  if {[llength $pins] != 1} {
    error "[$bterm getName] has [llength $pins] pin shapes"
  }
  set boxes [[lindex $pins 0] getBoxes]
  if {[llength $boxes] != 1} {
    error "[$bterm getName] has [llength $boxes] pin boxes"
  }
  set box [lindex $boxes 0]
  if {[$box xMin] == [$die xMin]} {
    set edge west
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
  } elseif {[$box yMin] == [$die yMin]} {
    set edge south
  } elseif {[$box yMax] == [$die yMax]} {
    set edge north
  } else {
    error "[$bterm getName] is off the die edge"
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set along [expr {$edge in {west east} ? $y : $x}]
  lappend rows [list [lsearch {west north east south} $edge] $along [$bterm getName] $edge [[$box getTechLayer] getName] [um $x] [um $y]]
}

set file [open $::env(OUT) w]
puts $file "pin edge layer x y"
foreach row [lsort -integer -index 0 [lsort -integer -index 1 $rows]] {
  puts $file [join [lrange $row 2 end] " "]
}
close $file
puts "[llength $rows] pins written to $::env(OUT)"
