source flow/cpr_group/settings.tcl
load_built_stage tree

# A buffer that the placement's repair put between an enable's last gate and
# its clock gate, driving only the enable from a net that only it loads, is
# taken out first, so that the gate itself is moved below. In run T10
# place7879 stood there, and the input gate's OR stayed 133 um east of its
# clock gate (-55.4 ps after the tree).
proc enable_buffer {net} {
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$driver eq "" || $loads != 1 || [llength [$net getBTerms]]
      || ![regexp {^BUF} [[$driver getMaster] getName]]} {
    return ""
  }
  set input [[$driver findITerm A] getNet]
  if {$input eq "NULL" || [llength [$input getBTerms]]} {
    return ""
  }
  set loads 0
  foreach iterm [$input getITerms] {
    if {![$iterm isOutputSignal]} {
      incr loads
    }
  }
  if {$loads != 1} {
    return ""
  }
  return $driver
}
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set enable [$inst findITerm ENA]
  while {[set buffer [enable_buffer [$enable getNet]]] ne ""} {
    set old [$enable getNet]
    puts "enable of [$inst getName]: [$buffer getName] taken out"
    $enable disconnect
    $enable connect [[$buffer findITerm A] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $old
  }
}

# The last gate of each enable goes beside its clock gate. The gate's clock
# is early by the depth of the tree under it, and the placer had left the
# input gate's OR 50 um away, between the valid pin and the reset hold.
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    foreach iterm [[[$inst findITerm ENA] getNet] getITerms] {
      if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getType] eq "CORE"} {
        [$iterm getInst] setLocation {*}[$inst getLocation]
      }
    }
  }
}

# An enable input that comes from an input port through the buffers that
# repair built toward the port's far loads takes that of its port buffer,
# or a buffer of its own on the port's net, instead. In run T8 sym_in_valid
# ran from its west-edge pin 134 um east to the input stage's logic, and
# from the last buffer there back to the input gate's OR beside the pin,
# 123 ps of wire and gate that left the gate's enable 2.9 ps short at the
# 50% symbol budget.
proc port_buffer_net {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          return $net
        }
      }
      return ""
    }
    if {![regexp {^BUF} [[$driver getMaster] getName]]} {
      return ""
    }
    if {[string match input* [$driver getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [[[$inst findITerm ENA] getNet] getITerms] {
    if {![$iterm isOutputSignal] || [[[$iterm getInst] getMaster] getType] ne "CORE"} {
      continue
    }
    foreach input [[$iterm getInst] getITerms] {
      if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
        continue
      }
      set net [port_buffer_net [$input getNet]]
      if {$net ne "" && $net ne [$input getNet]} {
        set pin [[$iterm getInst] getName]/[[$input getMTerm] getName]
        puts "enable of [$inst getName]: $pin from [$net getName], was [[$input getNet] getName]"
        $input disconnect
        $input connect $net
        # a port's own net gets a buffer of its own beside the enable
        if {[llength [$net getBTerms]]} {
          lassign [[$iterm getInst] getLocation] x y
          insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [$net getName] \
            -load_pins [get_pins [[$iterm getInst] getName]/[[$input getMTerm] getName]] \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name [$inst getName]_enable_buffer -net_name [$inst getName]_enable
        }
      }
    }
  }
}

detailed_placement
estimate_parasitics -placement

# slew and load with the tree in place: in run T4 the reset tree, sized at
# placement, reached 0.47 ns of slew at SS once routed
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 5 -repair_tns 100 -max_passes 6

# The symbol inputs are held at zero against the mean register arrival, so
# every input register misses hold by the clock's on-chip variation, and
# takes about two buffers.
repair_timing -hold -hold_margin 10 -max_buffer_percent 30
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_latency
report_checks -path_delay max -corner slow -group_path_count 5
report_checks -path_delay min -corner fast -group_path_count 5
report_design_area
save_stage cts
