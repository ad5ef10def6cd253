# scan inputs reached from a net through buffers and inverters, each with the
# number of inverters on the way
proc scan_sinks {net {inversions 0} {depth 0}} {
  set found {}
  if {$net eq "NULL" || $depth > 12} {
    return $found
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* $master] && $pin eq "SI"} {
      lappend found [list $iterm $inversions]
    } elseif {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
      lappend found [list $iterm $inversions]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      lappend found {*}[scan_sinks [[$inst findITerm Y] getNet] $inversions [expr {$depth + 1}]]
    } elseif {[regexp {^INV} $master]} {
      lappend found {*}[scan_sinks [[$inst findITerm Y] getNet] [expr {$inversions + 1}] [expr {$depth + 1}]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [list $bterm $inversions]
    }
  }
  return $found
}
