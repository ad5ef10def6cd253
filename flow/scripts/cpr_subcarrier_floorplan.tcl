source flow/scripts/open_stage.tcl

# synthesized area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# core at 54% utilization with the planned 90 x 132 shape
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set core_area [expr {($cell_area + $macro_area) / 0.54}]
set core_width [expr {sqrt($core_area * 90.0 / 132.0)}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_area / $core_width / $row_height) * $row_height}]

# the margin is four rows and twenty sites, so the core stays on the site grid.
set margin [expr {4 * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site $::env(PLACE_SITE) \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(MAKE_TRACKS)

set report [open $::env(REPORTS)/floorplan.txt w]
puts $report [format "cell area %.1f um2, macro area %.1f um2" $cell_area $macro_area]
puts $report [format "core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_width $die_height]

# delay line banks on the south edge, pin edges facing the centre
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend banks [$inst getName]
    }
}
set banks [lsort -dictionary $banks]
if {[llength $banks] != 2} {
    error "expected two delay line banks, found [llength $banks]"
}
lassign $banks west_bank east_bank
set bank_width [expr {double([[[$block findInst $east_bank] getMaster] getWidth]) / $dbu}]
# place_macro snaps each bank so that its M4 pins sit on tracks, 24 nm above
# the core edge. Placed exactly on the edge, the pins fell between tracks and
# detailed routing could not reach the east bank's pins (DRT-0255).
place_macro -macro_name $west_bank -location [list $core_left $core_bottom] -orientation MY
place_macro -macro_name $east_bank -location [list [expr {$core_right - $bank_width}] $core_bottom] -orientation R0
foreach name $banks {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    puts $report [format "%s %s at %.3f %.3f to %.3f %.3f" $name [$inst getOrient] \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

# signal pins on the north edge, M5
set centre_patterns {est_* core_clk active blk_*}
set west {}
set centre_inputs {}
set centre_clock {}
set centre_outputs {}
set east {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    set in_centre 0
    foreach pattern $centre_patterns {
        if {[string match $pattern $name]} {
            set in_centre 1
        }
    }
    if {$name in {core_clk active}} {
        lappend centre_clock $name
    } elseif {$in_centre && $input} {
        lappend centre_inputs $name
    } elseif {$in_centre} {
        lappend centre_outputs $name
    } elseif {$input} {
        lappend west $name
    } else {
        lappend east $name
    }
}
set centre [concat [lsort -dictionary $centre_inputs] [lsort $centre_clock] [lsort -dictionary $centre_outputs]]
set west [lsort -dictionary $west]
set east [lsort -dictionary $east]

# pins sit on M5 tracks, four tracks apart in the centre group and spread
# evenly over the rest of each half.
set track_pitch 0.048
set track_offset 0.012
set pin_pitch [expr {4 * $track_pitch}]
set centre_left [expr {$die_width / 2 - [llength $centre] * $pin_pitch / 2}]
set centre_right [expr {$centre_left + [llength $centre] * $pin_pitch}]
set pin_slots {}
proc spread {names from to} {
    set step [expr {($to - $from) / [llength $names]}]
    set slots {}
    set index 0
    foreach name $names {
        lappend slots $name [expr {$from + ($index + 0.5) * $step}]
        incr index
    }
    return $slots
}
lappend pin_slots {*}[spread $west [expr {$margin + 2.0}] [expr {$centre_left - 1.0}]]
lappend pin_slots {*}[spread $centre $centre_left $centre_right]
lappend pin_slots {*}[spread $east [expr {$centre_right + 1.0}] [expr {$die_width - $margin - 2.0}]]
foreach {name x} $pin_slots {
    set x [expr {$track_offset + round(($x - $track_offset) / $track_pitch) * $track_pitch}]
    place_pin -pin_name $name -layer M5 -location [list $x $die_height] -pin_size {0.024 0.288} -force_to_die_boundary
    puts $report [format "pin %-20s %.3f" $name $x]
}
close $report

write_db $::env(OUT)
