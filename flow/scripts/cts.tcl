source flow/scripts/open_stage.tcl
source flow/scripts/clock_arrival.tcl

# banks off the tree
# The builder would put the two banks on a macro tree of their own, whose
# offset against the registers is whatever the two trees happen to differ by.
# They are left out here and hung on a chosen level of the register tree.
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend banks [$inst getName]
        [$inst findITerm clk] disconnect
    }
}

# register tree
# The builder finds no master for its balancing dummy loads here (CTS-0118),
# so they are left out.
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -sink_clustering_enable \
    -dont_use_dummy_load \
    -repair_clock_nets
set_propagated_clock [all_clocks]

# bank clock taps
# Each bank is clocked from the root buffer's net through a buffer beside its
# clock pin. The gate stands 45 um from the pins, and the wire and buffer cost
# about 33 ps at the fast corner, which leaves the banks about 52 ps ahead of
# their feeding registers there rather than 60. Driving the banks from the
# gate itself gains the rest but makes every register 30 ps later at the fast
# corner and 60 ps at the slow one, so hold repair covers the difference.
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set gate_net [[$inst findITerm GCLK] getNet]
    }
}
foreach iterm [$gate_net getITerms] {
    if {[$iterm isInputSignal]} {
        set root_net [[[$iterm getInst] findITerm Y] getNet]
    }
}
set tap_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]

set report [open $::env(REPORTS)/cts_bank_taps.txt w]
foreach bank $banks {
    set clock_pin [[$block findInst $bank] findITerm clk]
    set pin_box [$clock_pin getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set core [$block getCoreArea]
    set step [expr {$pin_x < ([$core xMin] + [$core xMax]) / 2 ? 3 * $dbu : -3 * $dbu}]

    # the net and the buffer need different names, or Verilog readers refuse the netlist
    set bank_name [regsub -all {/} $bank _]
    set buffer [odb::dbInst_create $block $tap_master ${bank_name}_clock_tap]
    $buffer setLocation [expr {$pin_x + $step}] $pin_y
    $buffer setPlacementStatus PLACED
    set tap_net [odb::dbNet_create $block ${bank_name}_clock]
    $tap_net setSigType CLOCK
    [$buffer findITerm A] connect $root_net
    [$buffer findITerm Y] connect $tap_net
    $clock_pin connect $tap_net
}
estimate_parasitics -placement

foreach bank $banks {
    set bank_feeders [feeders $bank]
    foreach corner $::env(CORNERS) {
        set bank_time [clock_arrival $bank/clk $corner]
        set feeder_time [earliest $bank_feeders $corner]
        puts $report [format "%s %s bank %.1f ps, earliest of %d feeders %.1f ps, offset %.1f ps" \
            $bank $corner [expr {$bank_time * 1e12}] [llength $bank_feeders] \
            [expr {$feeder_time * 1e12}] [expr {($feeder_time - $bank_time) * 1e12}]]
    }
}
close $report
detailed_placement
estimate_parasitics -placement

# port budgets from the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement

# setup and hold at both corners
repair_timing -setup -setup_margin 0 -repair_tns 100
repair_timing -hold -hold_margin 10
detailed_placement
check_placement
estimate_parasitics -placement

write_db $::env(OUT)
