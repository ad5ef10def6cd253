# bad input for scripts/check_floorplan.tcl with REVISION=south: two pins of
# the output bus swapped
read_db $::env(IN)
set block [ord::get_db_block]

set boxes {}
foreach name {sym_out_data[0] sym_out_data[5]} {
  set pin [lindex [[$block findBTerm $name] getBPins] 0]
  set box [lindex [$pin getBoxes] 0]
  lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach name {sym_out_data[5] sym_out_data[0]} box $boxes {
  set bterm [$block findBTerm $name]
  odb::dbBPin_destroy [lindex [$bterm getBPins] 0]
  set pin [odb::dbBPin_create $bterm]
  odb::dbBox_create $pin {*}$box
  $pin setPlacementStatus FIRM
}
write_db $::env(OUT)
