source flow/scripts/open_stage.tcl

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "[$net getName] has no driver"
}

proc net_of {block iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $iterm connect $net
    }
    return $net
}

# orders flops in bands across a column, alternating direction from band to
# band, so that each hop stays short.
proc serpentine {flops band downward} {
    set banded {}
    foreach flop $flops {
        lassign [centre $flop] x y
        lappend banded [list [expr {$y / $band}] $x $flop]
    }
    set bands [lsort -integer -unique [lmap item $banded {lindex $item 0}]]
    if {$downward} {
        set bands [lreverse $bands]
    }
    set order {}
    set direction -increasing
    foreach index $bands {
        set row [lsort -integer -index 1 $direction [lsearch -all -inline -index 0 $banded $index]]
        lappend order {*}[lmap item $row {lindex $item 2}]
        set direction [expr {$direction eq "-increasing" ? "-decreasing" : "-increasing"}]
    }
    return $order
}

set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend flops [list [lindex [centre $inst] 0] $inst]
    }
}
set flops [lmap item [lsort -integer -index 0 $flops] {lindex $item 1}]

# four chains in columns of equal count. Each runs down the west half of its
# column and back up the east half, so both ends lie near the north edge.
set chains 4
set band [expr {5 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set count [llength $flops]
set report [open $::env(REPORTS)/scan_chains.txt w]
for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $count / $chains}]
    set last [expr {($chain + 1) * $count / $chains - 1}]
    set column [lrange $flops $first $last]
    set half [expr {[llength $column] / 2}]
    set order [concat \
        [serpentine [lrange $column 0 [expr {$half - 1}]] $band 1] \
        [serpentine [lrange $column $half end] $band 0]]

    # scan_in, then each QN to the next SI
    set in_port [$block findBTerm "scan_in\[$chain\]"]
    set previous [$in_port getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
        $in_port connect $previous
    }
    foreach flop $order {
        [$flop findITerm SI] connect $previous
        set previous [net_of $block [$flop findITerm QN] "scan_chain${chain}_[$flop getId]"]
    }

    # the RTL ties scan_out low. The tie is cut where it meets the path to the
    # port, which keeps the port buffer that synthesis put there.
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    set load $out_port
    set driver [driver_of [$out_port getNet]]
    if {![string match TIE* [[[$driver getInst] getMaster] getName]]} {
        set load [[$driver getInst] findITerm A]
        set driver [driver_of [$load getNet]]
    }
    if {![string match TIE* [[[$driver getInst] getMaster] getName]]} {
        error "scan_out\[$chain\] is not tied off through a buffer"
    }
    set tie_net [$load getNet]
    $load disconnect
    $load connect $previous
    if {[llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
        odb::dbInst_destroy [$driver getInst]
        odb::dbNet_destroy $tie_net
    }

    puts $report "chain $chain: [llength $order] flops"
    foreach flop $order {
        puts $report "  [$flop getName]"
    }
}
close $report

write_db $::env(OUT)
