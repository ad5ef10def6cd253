source flow/cpr_group/settings.tcl
load_stage placed slow
set_routing
set_dont_use $dont_use
set block [ord::get_db_block]

lassign [view_tree $views_dir/cpr_subcarrier_SS.lib] tree_min tree_max
if {$tree_min <= 0.0} {
  error "the partition views in $views_dir have no clock tree"
}

# The partitions are balanced on their registers' mean insertion, written
# from the routed partition. The view's earliest clock path is a bank,
# clocked early on purpose, so the middle of the view's range put the
# partitions' registers 45 ps after the top's in run T5.
set file [open $views_dir/cpr_subcarrier_insertion.txt]
if {![regexp -line {^register_mean ([0-9.]+)$} [read $file] -> partition_insertion]} {
  error "$views_dir/cpr_subcarrier_insertion.txt gives no register_mean"
}
close $file
puts [format "partition registers %.1f ps after the clock pin, view range %.1f to %.1f ps" $partition_insertion $tree_min $tree_max]

# The tree builder would put the monitor SRAMs on its macro tree with the
# partitions, clocked far from their registers. Their clock pins are taken
# off the net here and hung on the monitor gate after the tree.
set sram_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    set iterm [$inst findITerm clk]
    lappend sram_pins $iterm
    set monitor_net [$iterm getNet]
    $iterm disconnect
  }
}

# The partitions' clock pins are balanced with the insertion delay of their
# views. Clusters are held to 20 um: at 40 um, 37 registers sat over 20 um
# from their leaf buffer, and one of them, 30 um away, reached 71.5 ps of
# clock slew at TT once routed.
clock_tree_synthesis \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -root_buf BUFx16f_ASAP7_75t_L \
  -sink_clustering_enable \
  -sink_clustering_size 16 \
  -sink_clustering_max_diameter 20 \
  -balance_levels \
  -repair_clock_nets
set_propagated_clock [all_clocks]

# Leaf drivers are the builder's clock buffers (clkbuf_*) and the buffers
# that its long-wire repair puts on a leaf net (wire*), which drive register
# clock pins only. In run T7 one such buffer drove 12 registers of the core
# configuration and two active registers 20 and 120 um away, whose clock
# slew then read 89.9 and 150.5 ps.
proc is_leaf_driver {inst} {
  set name [$inst getName]
  if {![regexp {^BUF} [[$inst getMaster] getName]]} {
    return 0
  }
  if {[string match clkbuf_* $name]} {
    return 1
  }
  if {![string match wire* $name]} {
    return 0
  }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [string match clkload* [[$iterm getInst] getName]]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[[$iterm getMTerm] getName] ne "CLK" || [string match ICG* [$master getName]]} {
      return 0
    }
  }
  return 1
}

# The builder can leave a leaf driver far from its cluster: in run T4 one
# sat 40 um from its 14 configuration registers, whose clock slew was then
# 147 ps at TT. Each clock buffer that drives registers only is moved to the
# centre of its loads when it lies more than 10 um from it. The builder's
# dummy loads (clkload*) go with their buffer, because in run T5 the leaves
# that carried one were left in place and reached 89.6 ps of slew.
set moved_leaves 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![is_leaf_driver $inst]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set sum_x 0
  set sum_y 0
  set count 0
  set leaf 1
  set dummies {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set load [$iterm getInst]
    if {[string match clkload* [$load getName]]} {
      lappend dummies $load
      continue
    }
    if {[regexp {^(BUF|INV)} [[$load getMaster] getName]] || [[$load getMaster] isBlock]} {
      set leaf 0
      break
    }
    lassign [$load getLocation] load_x load_y
    incr sum_x $load_x
    incr sum_y $load_y
    incr count
  }
  if {!$leaf || $count == 0} {
    continue
  }
  set centre_x [expr {$sum_x / $count}]
  set centre_y [expr {$sum_y / $count}]
  lassign [$inst getLocation] x y
  if {abs($x - $centre_x) + abs($y - $centre_y) > [ord::microns_to_dbu 10.0]} {
    foreach moved [concat [list $inst] $dummies] {
      $moved setLocation $centre_x $centre_y
    }
    incr moved_leaves
  }
}
puts "leaf clock buffers moved to their registers: $moved_leaves"

# The builder does not hold its clusters to the diameter asked: in the
# clean-checkout run C2 one leaf drove three groups of registers across
# 68 um, and a register 30 um from it reached 71.5 ps of slew at TT. Each
# group of registers within 20 um of its first one past the largest gets a
# copy of the leaf buffer at its centre, fed from the same net.
set split_leaves 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![is_leaf_driver $inst]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set registers {}
  set leaf 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [string match clkload* [[$iterm getInst] getName]]} {
      continue
    }
    set load [$iterm getInst]
    if {[regexp {^(BUF|INV)} [[$load getMaster] getName]] || [[$load getMaster] isBlock]} {
      set leaf 0
      break
    }
    lappend registers [list {*}[$load getLocation] $iterm]
  }
  if {!$leaf || [llength $registers] < 2} {
    continue
  }
  set groups {}
  set remaining [lsort -integer -index 0 $registers]
  while {[llength $remaining]} {
    lassign [lindex $remaining 0] seed_x seed_y
    set group {}
    set rest {}
    foreach register $remaining {
      lassign $register x y
      if {abs($x - $seed_x) + abs($y - $seed_y) <= [ord::microns_to_dbu 20.0]} {
        lappend group $register
      } else {
        lappend rest $register
      }
    }
    lappend groups $group
    set remaining $rest
  }
  if {[llength $groups] < 2} {
    continue
  }
  set groups [lsort -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} $groups]
  set input [[$inst findITerm A] getNet]
  set copy 0
  foreach group $groups {
    set x 0
    set y 0
    foreach register $group {
      set x [expr {$x + [lindex $register 0] / [llength $group]}]
      set y [expr {$y + [lindex $register 1] / [llength $group]}]
    }
    if {$copy == 0} {
      $inst setLocation $x $y
      incr copy
      continue
    }
    set name [$inst getName]_split$copy
    incr copy
    set buffer [odb::dbInst_create [ord::get_db_block] [$inst getMaster] $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create [ord::get_db_block] ${name}_net]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    foreach register $group {
      set iterm [lindex $register 2]
      $iterm disconnect
      $iterm connect $output
    }
    incr split_leaves
  }
}
puts "leaf clock buffers added for distant registers: $split_leaves"
detailed_placement
estimate_parasitics -placement

# hand balance at the slow corner, on the latency midway between early and late
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_clock_buffer {inst} {
  return [regexp {^(BUF|INV)} [[$inst getMaster] getName]]
}

proc sta_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc latency {iterm} {
  set pin [sta_pin $iterm]
  return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
}

proc mean_latency {iterms} {
  set total 0.0
  foreach iterm $iterms {
    set total [expr {$total + [latency $iterm]}]
  }
  return [expr {$total / [llength $iterms]}]
}

# clock pins of the flops under a net, through the tree's buffers
proc tree_registers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[is_clock_buffer $inst]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        set found [concat $found [tree_registers $output]]
      }
    } elseif {[$master getType] eq "CORE" && ![string match ICG* [$master getName]]} {
      lappend found $iterm
    }
  }
  return $found
}

proc loads_of {net} {
  return [lsearch -all -inline -not [$net getITerms] [driver_of $net]]
}

# Move a sink up its branch to the last net that is still early enough,
# and take out the buffers that drive nothing after the move.
proc move_up {iterm arrival} {
  set net [$iterm getNet]
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "" || ![is_clock_buffer [$driver getInst]] || [latency $driver] <= $arrival} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  while {[llength [$old getITerms]] == 1} {
    set buffer [[lindex [$old getITerms] 0] getInst]
    set upstream [[$buffer findITerm A] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $old
    set old $upstream
  }
  estimate_parasitics -placement
}

# Take out the clock buffers that drive nothing but dummy loads after a
# sink left the net, with those loads, up the branch.
proc remove_unloaded {net} {
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "" || ![is_clock_buffer [$driver getInst]]} {
      return
    }
    foreach iterm [loads_of $net] {
      if {![string match clkload* [[$iterm getInst] getName]]} {
        return
      }
    }
    foreach iterm [loads_of $net] {
      odb::dbInst_destroy [$iterm getInst]
    }
    set buffer [$driver getInst]
    set upstream [[$buffer findITerm A] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    set net $upstream
  }
}

# Delay the loads of a net by a chain of buffers at their centre, one at a
# time, until the measured clock pins arrive no earlier than the target.
set delay_count 0
proc delay_loads {net loads measured target} {
  global delay_count
  set x 0
  set y 0
  foreach iterm $loads {
    lassign [$iterm getAvgXY] ok pin_x pin_y
    set x [expr {$x + $pin_x / [llength $loads]}]
    set y [expr {$y + $pin_y / [llength $loads]}]
  }
  set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  while {[mean_latency $measured] < $target - 8.0} {
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net [$net getName] \
      -load_pins [lmap iterm $loads {sta_pin $iterm}] -location $location \
      -buffer_name clock_delay_[incr delay_count] -net_name clock_delay_net_$delay_count
    set loads [list [[[driver_of [[lindex $loads 0] getNet]] getInst] findITerm A]]
    estimate_parasitics -placement
  }
}

# Branches are the register tree and every gate, each delayed to the
# latest mean. A gate is delayed ahead of its clock pin, which leaves its
# enable the most time.
set monitor_gate [[driver_of $monitor_net] getInst]
set register_tree [$block findNet core_clk_regs]

# Each partition's active register stands in the spine beside the
# partition's clock pin, 100 um and more from the ungated register tree for
# the outer partitions. On a leaf of that tree, split off to it over the
# long wire, the register's clock arrived 105 to 124 ps after the mean of
# the partition's registers once routed (run T7), which the top's 30% share
# on active can't carry. It is hung on the net that drives the partition's
# clock pin, whose last buffers stand beside the pin, and delayed from there
# to the registers' target by buffers of its own. It leaves its leaf before
# the branches are measured, and joins the pin's net once that is built.
proc active_register {partition} {
  set net [[$partition findITerm active] getNet]
  for {set depth 0} {$depth < 3} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    if {[string match SDF* [[$inst getMaster] getName]]} {
      return $inst
    }
    if {![is_clock_buffer $inst]} {
      break
    }
    set net [[$inst findITerm A] getNet]
  }
  error "no register drives [$partition getName]/active"
}

set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "cpr_subcarrier"} {
    lappend partitions $inst
  }
}
set active_clocks {}
foreach inst $partitions {
  set clock [[active_register $inst] findITerm CLK]
  set old [$clock getNet]
  $clock disconnect
  remove_unloaded $old
  lappend active_clocks $clock
}
estimate_parasitics -placement

set branches [list $register_tree]
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend branches [[$inst findITerm GCLK] getNet]
    lappend gates $inst
  }
}
set target 0.0
foreach net $branches {
  set target [expr {max($target, [mean_latency [tree_registers $net]])}]
}
puts [format "register branches: latest mean %.1f ps" $target]

# Partition pins go up their branch first. A pin that can't get early
# enough for its registers to meet the target sets a later target for
# every branch.
foreach inst $partitions {
  set pin [$inst findITerm core_clk]
  if {[latency $pin] > $target - $partition_insertion + 8.0} {
    move_up $pin [expr {$target - $partition_insertion}]
  }
  set target [expr {max($target, [latency $pin] + $partition_insertion)}]
}
puts [format "clock target %.1f ps" $target]

delay_loads $register_tree [loads_of $register_tree] [tree_registers $register_tree] $target
foreach gate $gates {
  if {$gate ne $monitor_gate} {
    set clock_pin [$gate findITerm CLK]
    delay_loads [$clock_pin getNet] [list $clock_pin] [tree_registers [[$gate findITerm GCLK] getNet]] $target
  }
}
foreach inst $partitions {
  set pin [$inst findITerm core_clk]
  delay_loads [$pin getNet] [list $pin] [list $pin] [expr {$target - $partition_insertion}]
  puts [format "%s: pin %.1f ps, registers at %.1f ps" [$inst getName] [latency $pin] [expr {[latency $pin] + $partition_insertion}]]
}

foreach inst $partitions clock $active_clocks {
  set pin [$inst findITerm core_clk]
  $clock connect [$pin getNet]
  estimate_parasitics -placement
  delay_loads [$pin getNet] [list $clock] [list $clock] $target
  lassign [$clock getAvgXY] ok x y
  lassign [[driver_of [$pin getNet]] getAvgXY] ok driver_x driver_y
  puts [format "%s: active register %.1f ps, on the pin's net, whose driver is %.1f um from it" [$inst getName] [latency $clock] \
    [ord::dbu_to_microns [expr {abs($x - $driver_x) + abs($y - $driver_y)}]]]
}

# The SRAMs hang on the monitor gate through one buffer. The gate then
# moves up its branch until they lead the earliest register that feeds
# them by 125 ps, which leaves more than 60 ps at the fast corner, and
# the gate's own registers are delayed back to the target.
set monitor_net [[$monitor_gate findITerm GCLK] getNet]
set monitor_loads [loads_of $monitor_net]
set monitor_registers [tree_registers $monitor_net]
set x 0
set y 0
foreach iterm $sram_pins {
  $iterm connect $monitor_net
  lassign [$iterm getAvgXY] ok pin_x pin_y
  set x [expr {$x + $pin_x / [llength $sram_pins]}]
  set y [expr {$y + $pin_y / [llength $sram_pins]}]
}
estimate_parasitics -placement
insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net [$monitor_net getName] \
  -load_pins [lmap iterm $sram_pins {sta_pin $iterm}] \
  -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
  -buffer_name sram_clock_buffer -net_name sram_clock
estimate_parasitics -placement

set feeding_min $target
foreach iterm $sram_pins {
  set inputs [get_pins [[$iterm getInst] getName]/* -filter "direction == input"]
  foreach start [get_fanin -to $inputs -startpoints_only -flat] {
    set cell [get_cells -quiet -of_objects $start]
    if {$cell eq ""} {
      continue
    }
    set clock_pin [[sta::sta_to_db_inst $cell] findITerm CLK]
    if {$clock_pin ne "NULL" && $clock_pin ni $monitor_registers} {
      set feeding_min [expr {min($feeding_min, [latency $clock_pin])}]
    }
  }
}
set monitor_net [[$monitor_gate findITerm GCLK] getNet]
set gate_clock [$monitor_gate findITerm CLK]
set gate_delay [expr {[latency [lindex $sram_pins 0]] - [latency $gate_clock]}]
move_up $gate_clock [expr {$feeding_min - 125.0 - $gate_delay}]
delay_loads $monitor_net $monitor_loads $monitor_registers $target

foreach gate $gates {
  set net [[$gate findITerm GCLK] getNet]
  puts [format "%s: clock pin %.1f ps, registers %.1f ps" [$gate getName] [latency [$gate findITerm CLK]] [mean_latency [tree_registers $net]]]
}
puts [format "register tree: %.1f ps" [mean_latency [tree_registers $register_tree]]]
puts [format "SRAM clock %.1f ps, earliest feeding register %.1f ps" [latency [lindex $sram_pins 0]] $feeding_min]
puts "clock delay buffers: $delay_count"

detailed_placement
check_placement

# clock slew at the registers, estimated at SS, where it reads about 3%
# over the typical corner that the limit of 60 ps is set at
estimate_parasitics -placement
set slow_pins 0
set worst 0.0
foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
  set slew [get_property $pin slew_max]
  set worst [expr {max($worst, $slew)}]
  if {$slew > 55.0} {
    incr slow_pins
    puts [format "clock slew %.1f ps at %s" $slew [get_full_name $pin]]
  }
}
puts [format "worst register clock slew %.1f ps, %d pins over 55 ps" $worst $slow_pins]

# registers far from their leaf buffer, whose routed clock wire the
# estimate above undercounts
set far 0
foreach inst [$block getInsts] {
  if {![is_leaf_driver $inst]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} {
    continue
  }
  lassign [$inst getLocation] buffer_x buffer_y
  foreach iterm [loads_of $net] {
    set load [$iterm getInst]
    lassign [$load getLocation] x y
    if {![is_clock_buffer $load] && ![[$load getMaster] isBlock] && abs($x - $buffer_x) + abs($y - $buffer_y) > [dbu 20.0]} {
      incr far
    }
  }
}
puts "registers over 20 um from their leaf buffer: $far"
save_stage tree
