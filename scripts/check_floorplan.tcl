# REVISION=south checks the south-edge revision against the routed base
set revision [expr {[info exists ::env(REVISION)] ? $::env(REVISION) : "base"}]
if {$revision ni {base south}} {
  puts "FAIL REVISION is base or south, not $revision"
  exit 1
}
set top_level [expr {$revision eq "south" ? "cpr_group_south" : "cpr_group"}]
set top_default [expr {$revision eq "south" ? "build/cpr_group_south/final.odb" : "build/cpr_group/placed.odb"}]
set top_db [expr {[info exists ::env(TOP_DB)] ? $::env(TOP_DB) : $top_default}]
set base_db [expr {[info exists ::env(BASE_DB)] ? $::env(BASE_DB) : "build/cpr_group/final.odb"}]
set pin_order [expr {[info exists ::env(PIN_ORDER)] ? $::env(PIN_ORDER) : "build/pin_order/cpr_group_south.txt"}]
set top_config [expr {[info exists ::env(TOP_CONFIG)] ? $::env(TOP_CONFIG) : "flow/cpr_group/config.mk"}]
set partition_db [expr {[info exists ::env(PARTITION_DB)] ? $::env(PARTITION_DB) : "build/cpr_subcarrier/placed.odb"}]
set partition_config [expr {[info exists ::env(PARTITION_CONFIG)] ? $::env(PARTITION_CONFIG) : "flow/cpr_subcarrier/config.mk"}]
source scripts/scan_trace.tcl

set passed 0
set failed 0

proc result {level name ok detail} {
  global passed failed
  if {$ok} {
    puts "PASS $level $name: $detail"
    incr passed
  } else {
    puts "FAIL $level $name: $detail"
    incr failed
  }
}

proc setting {config name} {
  set file [open $config]
  set text [read $file]
  close $file
  if {[regexp -line "^export $name\\s*\\??=\\s*(.*)\$" $text -> value]} {
    return [string trim $value]
  }
  return ""
}

proc open_level {path} {
  if {![file exists $path]} {
    error "$path does not exist"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return $db
}

proc um {block value} {
  return [expr {double($value) / [$block getDbUnitsPerMicron]}]
}

proc box_um {block box} {
  return [list [um $block [$box xMin]] [um $block [$box yMin]] [um $block [$box xMax]] [um $block [$box yMax]]]
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 - 0.001 && $bx0 < $ax1 - 0.001 && $ay0 < $by1 - 0.001 && $by0 < $ay1 - 0.001}]
}

proc instances_of {block master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} $found]
}

proc is_standard_cell {inst} {
  return [expr {[[$inst getMaster] getType] in {CORE CORE_TIEHIGH CORE_TIELOW CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}}]
}

# pins of one bterm: edge, layer and centre
proc pin_place {block bterm} {
  set die [box_um $block [$block getDieArea]]
  lassign $die dx0 dy0 dx1 dy1
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      lassign [box_um $block $box] x0 y0 x1 y1
      set layer [[$box getTechLayer] getName]
      set x [expr {($x0 + $x1) / 2}]
      set y [expr {($y0 + $y1) / 2}]
      set edge inside
      if {abs($x0 - $dx0) < 0.01} {
        set edge west
      } elseif {abs($x1 - $dx1) < 0.01} {
        set edge east
      } elseif {abs($y1 - $dy1) < 0.01} {
        set edge north
      } elseif {abs($y0 - $dy0) < 0.01} {
        set edge south
      }
      return [list $edge $layer $x $y]
    }
  }
  return [list unplaced none 0 0]
}

proc signal_bterms {block pattern} {
  set found {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[string match $pattern [$bterm getName]]} {
      lappend found $bterm
    }
  }
  return $found
}

proc check_side {level block pattern edge layers} {
  set bad {}
  set count 0
  foreach bterm [signal_bterms $block $pattern] {
    lassign [pin_place $block $bterm] pin_edge layer
    incr count
    if {$pin_edge ne $edge || $layer ni $layers} {
      lappend bad "[$bterm getName] on $pin_edge $layer"
    }
  }
  result $level "pins $pattern" [expr {$count > 0 && ![llength $bad]}] \
    [expr {$count == 0 ? "no pin matches" : "$count on the $edge edge, [llength $bad] elsewhere [lrange $bad 0 3]"}]
}

# the bterm where a net ends through buffers, or ""
proc clock_source {net} {
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# chains traced from each scan_in port, as lists of flops and partition
# chains with the scan output where each ends
proc trace_chains {block chains} {
  set traced {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL"} {
      dict set traced $chain [list {} "no port"]
      continue
    }
    set net [$bterm getNet]
    set elements {}
    set end "open"
    set seen {}
    while {1} {
      set sinks [scan_sinks $net]
      if {[llength $sinks] != 1} {
        set end [expr {[llength $sinks] ? "forks into [llength $sinks]" : "open"}]
        break
      }
      set sink [lindex $sinks 0 0]
      if {[string match *dbBTerm* $sink]} {
        set end [$sink getName]
        break
      }
      set inst [$sink getInst]
      set pin [[$sink getMTerm] getName]
      if {[dict exists $seen "[$inst getName]/$pin"]} {
        set end "loop"
        break
      }
      dict set seen "[$inst getName]/$pin" 1
      if {[[$inst getMaster] isBlock]} {
        regsub {scan_in} $pin scan_out out_pin
        lappend elements [list block $inst $pin]
        set net [[$inst findITerm $out_pin] getNet]
      } else {
        lappend elements [list flop $inst SI]
        set net [[$inst findITerm QN] getNet]
      }
    }
    dict set traced $chain [list $elements $end]
  }
  return $traced
}

proc check_chains {level block chains} {
  set traced [trace_chains $block $chains]
  set in_chain {}
  dict for {chain entry} $traced {
    lassign $entry elements end
    set flops 0
    set blocks {}
    foreach element $elements {
      lassign $element kind inst pin
      if {$kind eq "flop"} {
        dict set in_chain [$inst getName] $chain
        incr flops
      } else {
        lappend blocks "[$inst getName]/$pin"
      }
    }
    set ok [expr {$end eq "scan_out\[$chain\]"}]
    set detail "ends at $end, $flops flops, blocks {$blocks}"
    set last [lindex $elements end]
    if {[lindex $last 0] eq "flop" && [string match *stage1* [[lindex $last 1] getName]]} {
      set ok 0
      append detail ", last flop [[lindex $last 1] getName] is a synchronizer first stage"
    }
    dict set traced $chain [list $elements $end $flops $blocks]
    result $level "chain $chain" $ok $detail
  }
  result $level "chain count" [expr {[dict size $traced] == $chains}] "[dict size $traced] of $chains traced"

  set loose {}
  set plain {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] && ![dict exists $in_chain [$inst getName]]} {
      lappend loose [$inst getName]
    }
    if {[regexp {^DFF} $master] && ![string match DFFASRHQN* $master]} {
      lappend plain [$inst getName]
    }
  }
  result $level "every scan flop in a chain" [expr {![llength $loose]}] "[llength $loose] left out [lrange $loose 0 3]"
  result $level "only reset synchronizers non-scan" [expr {![llength $plain]}] "[llength $plain] plain flops [lrange $plain 0 3]"
  return $traced
}

# layers that a routed wire runs on, read from its encoded paths and vias
set wire_decoder [odb::dbWireDecoder]
proc wire_layers {wire} {
  set decoder $::wire_decoder
  $decoder begin $wire
  set on_layer [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
    $odb::dbWireDecoder_VWIRE $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]
  set layers {}
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in $on_layer} {
      dict set layers [$decoder getLayer] 1
    }
  }
  return [dict keys $layers]
}

proc check_routing_layers {level block config top supply} {
  set max [setting $config MAX_ROUTING_LAYER]
  result $level "top routing layer" [expr {$max eq $top}] "MAX_ROUTING_LAYER is '$max', target $top"
  set tech [[$block getDb] getTech]
  set top_number [[$tech findLayer $top] getRoutingLevel]
  set bad {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    foreach layer [wire_layers $wire] {
      if {[$layer getRoutingLevel] > $top_number} {
        lappend bad [$net getName]
        break
      }
    }
  }
  result $level "signal wires up to $top" [expr {![llength $bad]}] "[llength $bad] nets above it"
  set bad {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    lassign [pin_place $block $bterm] edge layer
    if {$layer ne "none" && [[$tech findLayer $layer] getRoutingLevel] > $top_number} {
      lappend bad [$bterm getName]
    }
  }
  result $level "signal pins up to $top" [expr {![llength $bad]}] "[llength $bad] above it"
  foreach name $supply {
    set found 0
    foreach net [$block getNets] {
      if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} {
        continue
      }
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $name} {
            set found 1
          }
        }
      }
      foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] {
          foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getName] eq $name} {
              set found 1
            }
          }
        }
      }
    }
    result $level "supply on $name" $found [expr {$found ? "power grid present" : "no supply wire or pin"}]
  }
}

proc check_partition {db config} {
  set level cpr_subcarrier
  set block [[$db getChip] getBlock]
  set core [box_um $block [$block getCoreArea]]
  lassign $core cx0 cy0 cx1 cy1
  set core_area [expr {($cx1 - $cx0) * ($cy1 - $cy0)}]
  set middle [expr {($cx0 + $cx1) / 2}]

  # utilization as sign-off counts it: cells, taps and macros over the core
  set used 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni {CORE_SPACER}} {
      set used [expr {$used + [um $block [$master getWidth]] * [um $block [$master getHeight]]}]
    }
  }
  set placed [expr {100.0 * $used / $core_area}]
  result $level "utilization" [expr {$placed >= 54 && $placed <= 70}] [format "%.1f%% after placement, from a 54%% start" $placed]

  # SRAMs flush south, pins to the centre
  set srams [instances_of $block fakeram_256x128]
  set ok [expr {[llength $srams] == 2}]
  set detail "[llength $srams] SRAMs"
  foreach inst $srams {
    lassign [box_um $block [$inst getBBox]] x0 y0 x1 y1
    set orient [$inst getOrient]
    append detail ", [$inst getName] $orient at [format %.2f,%.2f $x0 $y0]"
    if {abs($y0 - $cy0) > 1.0} {
      set ok 0
    }
    if {$x0 < $middle} {
      if {$orient ne "MY" || abs($x0 - $cx0) > 1.0} {
        set ok 0
      }
    } elseif {$orient ne "R0" || abs($x1 - $cx1) > 1.0} {
      set ok 0
    }
  }
  result $level "SRAM orientation" $ok $detail

  # keep-outs: no cell on an SRAM
  set bad 0
  foreach inst [$block getInsts] {
    if {![is_standard_cell $inst]} {
      continue
    }
    set box [box_um $block [$inst getBBox]]
    foreach sram $srams {
      if {[overlap $box [box_um $block [$sram getBBox]]]} {
        incr bad
      }
    }
  }
  result $level "SRAM keep-out" [expr {!$bad}] "$bad cells on an SRAM"

  # pins: north edge on M5, inputs west, outputs east, estimate and block in the middle
  check_side $level $block * north {M5}
  set bad {}
  foreach bterm [signal_bterms $block *] {
    set name [$bterm getName]
    lassign [pin_place $block $bterm] edge layer x
    if {[string match sym_in_* $name] && $x > $middle} {
      lappend bad $name
    }
    if {[string match sym_out_* $name] && $x < $middle} {
      lappend bad $name
    }
    if {[regexp {^(est_|blk_|core_clk)} $name] && abs($x - $middle) > ($cx1 - $cx0) / 4} {
      lappend bad $name
    }
  }
  result $level "pin halves" [expr {![llength $bad]}] "[llength $bad] out of place [lrange $bad 0 3]"

  check_chains $level $block 4
  check_routing_layers $level $block $config M6 {M6}
}

# The south revision's output bus lies on the east half of the south edge,
# bit 0 at the west end and valid and pilot at the east end.
proc check_south_outputs {level block names} {
  lassign [box_um $block [$block getDieArea]] dx0 dy0 dx1 dy1
  set centre [expr {($dx0 + $dx1) / 2}]
  set ok 1
  set last -1
  set bad {}
  foreach name $names {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      set ok 0
      lappend bad "$name missing"
      continue
    }
    lassign [pin_place $block $bterm] edge layer x y
    if {$edge ne "south" || $layer ne "M7" || $x <= $last || $x < $centre || $x > $dx1} {
      set ok 0
      lappend bad [format "%s on %s %s at %.3f" $name $edge $layer $x]
    }
    set last $x
  }
  result $level "sym_out order" $ok \
    "bit 0 at the west end of the east half of the south edge, valid and pilot at the east end, on M7[expr {$ok ? "" : ", [llength $bad] out of order [lrange $bad 0 3]"}]"
}

# every shape of a pin, as layer and box in um
proc pin_boxes {block bterm} {
  set boxes {}
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      lappend boxes [list [[$box getTechLayer] getName] {*}[box_um $block $box]]
    }
  }
  return [lsort $boxes]
}

# Every pin but the output bus, every macro and every partition stand where
# the base has them.
proc check_against_base {level block base_path} {
  if {[catch {open_level $base_path} base]} {
    result $level "pins as in the base" 0 "cannot read the base: $base"
    return
  }
  set base_block [[$base getChip] getBlock]
  set moved {}
  set count 0
  foreach bterm [$base_block getBTerms] {
    set name [$bterm getName]
    if {[string match sym_out_* $name]} {
      continue
    }
    incr count
    set other [$block findBTerm $name]
    if {$other eq "NULL" || [pin_boxes $block $other] ne [pin_boxes $base_block $bterm]} {
      lappend moved $name
    }
  }
  foreach bterm [$block getBTerms] {
    if {[$base_block findBTerm [$bterm getName]] eq "NULL"} {
      lappend moved "[$bterm getName] (new)"
    }
  }
  result $level "pins as in the base" [expr {$count > 0 && ![llength $moved]}] \
    "$count pins besides sym_out_* compared with $base_path, [llength $moved] differ [lrange $moved 0 3]"

  set moved {}
  set count 0
  foreach inst [$base_block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    incr count
    set other [$block findInst [$inst getName]]
    if {$other eq "NULL" || [[$other getMaster] getName] ne [[$inst getMaster] getName]
        || [$other getOrient] ne [$inst getOrient] || [$other getLocation] ne [$inst getLocation]} {
      lappend moved [$inst getName]
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$base_block findInst [$inst getName]] eq "NULL"} {
      lappend moved "[$inst getName] (new)"
    }
  }
  result $level "macros and partitions as in the base" [expr {$count > 0 && ![llength $moved]}] \
    "$count compared, [llength $moved] differ [lrange $moved 0 3]"
}

# The pin-order file handed over must list every pin as the database has it.
proc check_pin_order {level block db_path path} {
  if {![file exists $path]} {
    result $level "pin order file" 0 "$path does not exist"
    return
  }
  if {[file mtime $path] < [file mtime $db_path]} {
    result $level "pin order file" 0 "$path is older than $db_path"
    return
  }
  set handle [open $path]
  set lines [split [string trimright [read $handle] \n] \n]
  close $handle
  set listed {}
  set bad {}
  if {[lindex $lines 0] ne "pin edge layer x y"} {
    lappend bad "header '[lindex $lines 0]'"
  }
  foreach line [lrange $lines 1 end] {
    if {[llength $line] != 5 || ![string is double [lindex $line 3]] || ![string is double [lindex $line 4]]} {
      lappend bad "line '$line'"
      continue
    }
    dict set listed [lindex $line 0] [lrange $line 1 end]
  }
  set count 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    incr count
    if {![dict exists $listed $name]} {
      lappend bad "$name missing"
      continue
    }
    lassign [dict get $listed $name] edge layer x y
    lassign [pin_place $block $bterm] pin_edge pin_layer pin_x pin_y
    if {$edge ne $pin_edge || $layer ne $pin_layer || abs($x - $pin_x) > 0.002 || abs($y - $pin_y) > 0.002} {
      lappend bad "$name listed on $edge $layer at $x $y"
    }
    dict unset listed $name
  }
  foreach name [dict keys $listed] {
    lappend bad "$name not in the database"
  }
  result $level "pin order file" [expr {![llength $bad]}] "$count pins against $path, [llength $bad] differ [lrange $bad 0 3]"
}

proc check_top {db config} {
  global revision top_level top_db base_db pin_order
  set level $top_level
  set block [[$db getChip] getBlock]
  set die [box_um $block [$block getDieArea]]
  set core [box_um $block [$block getCoreArea]]
  lassign $die dx0 dy0 dx1 dy1
  lassign $core cx0 cy0 cx1 cy1
  set width [expr {$dx1 - $dx0}]
  set height [expr {$dy1 - $dy0}]
  result $level "outline" [expr {abs($width - 2 * $height) < 0.01}] [format "%.3f x %.3f um" $width $height]

  # partitions in a row, R0, flush south, channels within limit
  set partitions [instances_of $block cpr_subcarrier]
  set ok [expr {[llength $partitions] == 4}]
  set detail ""
  set previous ""
  set channel_max [setting $config CHANNEL_MAX]
  set spine_bottom 0
  set index 0
  foreach inst $partitions {
    lassign [box_um $block [$inst getBBox]] x0 y0 x1 y1
    set spine_bottom [expr {max($spine_bottom, $y1)}]
    if {[$inst getName] ne "u_subcarrier$index" || [$inst getOrient] ne "R0" || abs($y0 - $cy0) > 0.01} {
      set ok 0
    }
    if {$previous ne ""} {
      set channel [expr {$x0 - $previous}]
      append detail [format " %.2f" $channel]
      if {$channel > $channel_max || $channel < 0} {
        set ok 0
      }
    }
    set previous $x1
    incr index
  }
  result $level "partitions" $ok "[llength $partitions] in R0 from west to east, channels$detail um (limit $channel_max)"
  set spine [expr {$cy1 - $spine_bottom}]
  result $level "spine" [expr {$spine >= [setting $config SPINE_HEIGHT] && $spine <= [setting $config SPINE_HEIGHT] + 4.0}] \
    [format "%.2f um, at least %s" $spine [setting $config SPINE_HEIGHT]]

  # monitor SRAMs against the north edge with the corridor under them
  set srams [instances_of $block fakeram_256x64]
  set ok [expr {[llength $srams] == 2}]
  set detail ""
  set corridor ""
  foreach inst $srams {
    lassign [box_um $block [$inst getBBox]] x0 y0 x1 y1
    append detail "[$inst getName] [$inst getOrient] "
    if {abs($y1 - $cy1) > 0.1} {
      set ok 0
    }
    set corridor [expr {$y0 - $spine_bottom}]
  }
  result $level "monitor SRAMs" [expr {$ok && $corridor >= 14.0}] "${detail}north, corridor [format %.2f $corridor] um"

  # keep-outs: cells only in the spine, none in the channels or SRAM halos
  set halo [setting $config SRAM_HALO]
  set bad_spine 0
  set bad_sram 0
  foreach inst [$block getInsts] {
    if {![is_standard_cell $inst]} {
      continue
    }
    set box [box_um $block [$inst getBBox]]
    if {[lindex $box 1] < $spine_bottom - 0.001} {
      incr bad_spine
    }
    foreach sram $srams {
      lassign [box_um $block [$sram getBBox]] x0 y0 x1 y1
      if {[overlap $box [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] $y1]]} {
        incr bad_sram
      }
    }
  }
  result $level "cells in the spine" [expr {!$bad_spine}] "$bad_spine cells below the spine"
  result $level "SRAM keep-out" [expr {!$bad_sram}] "$bad_sram cells in a halo"

  # M7 over the reserved partitions, which the south revision takes for the output bus
  foreach name [expr {$revision eq "south" ? {} : [setting $config RESERVED_M7]}] {
    set inst [$block findInst $name]
    set covered 0
    if {$inst ne "NULL"} {
      set box [box_um $block [$inst getBBox]]
      foreach obstruction [$block getObstructions] {
        set shape [$obstruction getBBox]
        if {[[$shape getTechLayer] getName] eq "M7"} {
          lassign [box_um $block $shape] x0 y0 x1 y1
          lassign $box bx0 by0 bx1 by1
          if {$x0 <= $bx0 + 0.01 && $y0 <= $by0 + 0.01 && $x1 >= $bx1 - 0.01 && $y1 >= $by1 - 0.01} {
            set covered 1
          }
        }
      }
    }
    result $level "M7 reserved over $name" $covered [expr {$covered ? "obstruction in place" : "no M7 obstruction"}]
  }

  # pin sides
  foreach {pattern edge layers} {
    sym_in_* west {M4 M6} sym_out_* east {M4 M6} fb_* north {M5 M7} ring_* north {M5 M7}
    core_clk north {M5 M7} core_rst_n north {M5 M7} ring_rst_n north {M5 M7}
    scan_* north {M5 M7} test_mode north {M5 M7}
  } {
    if {$pattern eq "sym_out_*" && $revision eq "south"} {
      lassign {south M7} edge layers
    }
    check_side $level $block $pattern $edge $layers
  }
  foreach {direction} {in out} {
    set names {}
    for {set bit 0} {$bit < 512} {incr bit} {
      lappend names "sym_${direction}_data\[$bit\]"
    }
    lappend names {*}[expr {$direction eq "in" ? {sym_in_valid sym_in_block} : {sym_out_valid sym_out_pilot}}]
    if {$direction eq "out" && $revision eq "south"} {
      check_south_outputs $level $block $names
      continue
    }
    set ok 1
    set last -1
    foreach name $names {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL"} {
        set ok 0
        break
      }
      lassign [pin_place $block $bterm] edge layer x y
      if {$y <= $last || $y < $spine_bottom || $y > $cy1} {
        set ok 0
      }
      set last $y
    }
    result $level "sym_${direction} order" $ok "bit 0 at the south end of the spine, valid and marker or pilot at the north end"
  }

  # chains, with the domain of each flop
  set traced [check_chains $level $block 17]
  set mixed {}
  dict for {chain entry} $traced {
    lassign $entry elements end flops blocks
    set want [expr {$chain == 16 ? "ring_clk" : "core_clk"}]
    foreach element $elements {
      lassign $element kind inst
      if {$kind eq "flop" && [clock_source [[$inst findITerm CLK] getNet]] ne $want} {
        lappend mixed "$chain:[$inst getName]"
      }
    }
    if {$chain < 16 && $blocks ne [list "u_subcarrier[expr {$chain / 4}]/scan_in\[[expr {$chain % 4}]\]"]} {
      lappend mixed "$chain:blocks {$blocks}"
    }
    if {$chain == 16 && [llength $blocks]} {
      lappend mixed "16:blocks {$blocks}"
    }
  }
  result $level "chain domains" [expr {![llength $mixed]}] "[llength $mixed] elements out of domain [lrange $mixed 0 3]"

  check_routing_layers $level $block $config M7 [setting $config SUPPLY_LAYERS]

  if {$revision eq "south"} {
    puts "NOTE $level: M7 over [setting $config RESERVED_M7] is not checked, since the revision routes the output bus there"
    check_against_base $level $block $base_db
    check_pin_order $level $block $top_db $pin_order
  }
}

foreach {level path config procedure} [list cpr_subcarrier $partition_db $partition_config check_partition \
    $top_level $top_db $top_config check_top] {
  if {[catch {
    set db [open_level $path]
    $procedure $db $config
  } message]} {
    result $level "database" 0 "cannot check $path: $message"
  }
}

puts "$passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
