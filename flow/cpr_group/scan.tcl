# ASAP7 has no scan flop with an asynchronous reset, so the reset
# synchronizers (DFFASRHQN) stay plain flops and everything else is swapped
proc swap_scan_flops {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable [[$block findBTerm scan_en] getNet]
  set count 0
  foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> drive vt]} {
      continue
    }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set location [$inst getLocation]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
    $scan_inst setLocation {*}$location
    $scan_inst setPlacementStatus $status
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $enable
    incr count
  }
  puts "scan: $count flops swapped"
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# nearest neighbour walk from a start point, good enough for short segments
proc order_by_walk {insts start} {
  set left $insts
  set ordered {}
  lassign $start x y
  while {[llength $left]} {
    set best -1
    set best_distance 0
    set index 0
    foreach inst $left {
      lassign [inst_centre $inst] ix iy
      set distance [expr {abs($ix - $x) + abs($iy - $y)}]
      if {$best < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set inst [lindex $left $best]
    lappend ordered $inst
    set left [lreplace $left $best $best]
    lassign [inst_centre $inst] x y
  }
  return $ordered
}

# the first stage of a synchronizer must feed nothing but its second stage
proc synchronizer_first_stage {inst} {
  return [string match *stage1* [$inst getName]]
}

# synthesis ties the unstitched scan outputs low through port buffers,
# which are left driving nothing once the port moves to its chain
proc remove_dangling {net} {
  if {[$net getBTermCount] > 0} {
    return
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    set driver [$iterm getInst]
  }
  odb::dbNet_destroy $net
  if {$driver eq "" || [[$driver getMaster] getType] eq "BLOCK"} {
    return
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $driver
  foreach input $inputs {
    remove_dangling $input
  }
}

proc port_net {block chain} {
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set net [$bterm getNet]
  if {$net ne "NULL"} {
    $bterm disconnect
    remove_dangling $net
  }
  set net [odb::dbNet_create $block "scan_out_chain_$chain"]
  $bterm connect $net
  return $net
}

proc link_chain {block chain first_net flops} {
  set net $first_net
  foreach inst $flops {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
  }
  set out_net [port_net $block $chain]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out_net
  set box [[lindex $flops end] getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
}

# the clock port behind a flop, through clock gates and buffers
proc clock_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Chains 0 to 15 run from scan_in through one partition chain and then a
# segment of the top core flops in placement order. Chain 16 holds the ring flops.
proc stitch_scan_chains {} {
  set block [ord::get_db_block]
  set core_flops {}
  set ring_flops {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    if {[clock_port [[$inst findITerm CLK] getNet]] eq "ring_clk"} {
      lappend ring_flops $inst
    } else {
      lappend core_flops $inst
    }
  }
  set core_flops [lsort -command {apply {{a b} {expr {[lindex [inst_centre $a] 0] - [lindex [inst_centre $b] 0]}}}} $core_flops]
  set per_chain [expr {double([llength $core_flops]) / 16}]
  for {set chain 0} {$chain < 16} {incr chain} {
    set partition [$block findInst "u_subcarrier[expr {$chain / 4}]"]
    set partition_out [$partition findITerm "scan_out\[[expr {$chain % 4}]\]"]
    set net [$partition_out getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_partition_$chain"]
      $partition_out connect $net
    }
    set segment [lrange $core_flops [expr {round($chain * $per_chain)}] [expr {round(($chain + 1) * $per_chain) - 1}]]
    set box [$partition_out getBBox]
    set segment [order_by_walk $segment [list [$box xMin] [$box yMin]]]
    while {[synchronizer_first_stage [lindex $segment end]]} {
      set segment [linsert [lrange $segment 0 end-1] 0 [lindex $segment end]]
    }
    link_chain $block $chain $net $segment
    puts "scan: chain $chain, partition [$partition getName] chain [expr {$chain % 4}] and [llength $segment] top flops"
  }

  set start [[$block findBTerm "scan_in\[16\]"] getBBox]
  set ring_flops [order_by_walk $ring_flops [list [$start xMin] [$start yMin]]]
  while {[synchronizer_first_stage [lindex $ring_flops end]]} {
    set ring_flops [linsert [lrange $ring_flops 0 end-1] 0 [lindex $ring_flops end]]
  }
  set net [[$block findBTerm "scan_in\[16\]"] getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_16"]
    [$block findBTerm "scan_in\[16\]"] connect $net
  }
  link_chain $block 16 $net $ring_flops
  puts "scan: chain 16, [llength $ring_flops] ring flops"
}
