# Pins round of the south-edge revision: the symbol output bus moves to the
# east half of the south edge on M7, and only its own nets are routed again.
source eco/settings.tcl
load_round $base_dir/final.odb $base_dir/final.spef
set block [ord::get_db_block]
set m7 [[[ord::get_db] getTech] findLayer M7]
report_round "base"

remove_fillers
set before [cell_state]

# M7 over the east partitions, kept free by the base for this bus
set removed 0
foreach name [flow_setting RESERVED_M7] {
  set area [[$block findInst $name] getBBox]
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $m7 && [$box xMin] == [$area xMin] && [$box yMin] == [$area yMin]
        && [$box xMax] == [$area xMax] && [$box yMax] == [$area yMax]} {
      odb::dbObstruction_destroy $obstruction
      incr removed
    }
  }
}
if {$removed != [llength [flow_setting RESERVED_M7]]} {
  error "found $removed M7 obstructions over [flow_setting RESERVED_M7]"
}

# M7 tracks clear of the power straps, which are wide enough to need
# 0.072 um of spacing
set keep_out {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m7} {
        dict set keep_out [list [expr {[$box xMin] - [dbu 0.1]}] [expr {[$box xMax] + [dbu 0.1]}]] 1
      }
    }
  }
}
proc clear_of_straps {x} {
  global keep_out
  foreach range [dict keys $keep_out] {
    if {$x >= [lindex $range 0] && $x <= [lindex $range 1]} {
      return 0
    }
  }
  return 1
}

# The output bank stands in the spine over u_subcarrier3 with bit 0 in its
# south row and valid and pilot in its north rows. The pins run westwards
# from the east core edge on every second free track, pilot and valid first,
# so the registers highest in the spine get the pins nearest under them and
# every net is about as long as the others.
set names {}
for {set bit 0} {$bit < 512} {incr bit} {
  lappend names "sym_out_data\[$bit\]"
}
lappend names sym_out_valid sym_out_pilot
set names [lreverse $names]

set east_edge [[$block getCoreArea] xMax]
set slots {}
set spare 0
foreach x [lsort -integer -decreasing [[$block findTrackGrid $m7] getGridX]] {
  if {$x > $east_edge || ![clear_of_straps $x]} {
    continue
  }
  if {$spare} {
    set spare 0
    continue
  }
  lappend slots $x
  set spare 1
  if {[llength $slots] == [llength $names]} {
    break
  }
}
set centre [expr {[[$block getDieArea] xMax] / 2}]
if {[lindex $slots end] < $centre} {
  error "the output pins reach [microns [lindex $slots end]] um, west of the die centre"
}

foreach name $names x $slots {
  place_pin -pin_name $name -layer M7 -location [list [microns $x] 0] -pin_size {0.032 0.36} -force_to_die_boundary
}
puts [format "output pins on M7 from x %.3f to %.3f um" [microns [lindex $slots end]] [microns [lindex $slots 0]]]

# the bus nets lose their wires
set bus_nets {}
foreach bterm [output_bterms] {
  if {[llength [$bterm getBPins]] != 1} {
    error "[$bterm getName] has [llength [$bterm getBPins]] pin shapes"
  }
  set net [$bterm getNet]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend bus_nets [$net getName]
}
puts "output bus: [llength $bus_nets] nets routed again"

route_round pins $before $bus_nets
save_stage pins
