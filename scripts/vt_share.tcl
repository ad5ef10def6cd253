set block [ord::get_db_block]
set limit [expr {[info exists ::env(VT_LIMIT_PCT)] ? $::env(VT_LIMIT_PCT) : 35}]

# logic cells only: taps, fill, decaps and macros have no threshold to choose
set counts [dict create L 0 R 0 SL 0]
set other 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {BLOCK CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    continue
  }
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
    dict incr counts $flavour
  } else {
    incr other
  }
}

set cells [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL] + $other}]
if {$cells == 0} {
  puts "FAIL vt share [$block getName]: no standard cells"
  exit 1
}
set share [expr {100.0 * [dict get $counts SL] / $cells}]
puts [format "%s: %d standard cells, LVT %d, RVT %d, SLVT %d, other %d" [$block getName] $cells \
  [dict get $counts L] [dict get $counts R] [dict get $counts SL] $other]
if {$share > $limit} {
  puts [format "FAIL vt share %s: SLVT %.1f%% of cells, limit %s%%" [$block getName] $share $limit]
  exit 1
}
puts [format "PASS vt share %s: SLVT %.1f%% of cells, limit %s%%" [$block getName] $share $limit]
