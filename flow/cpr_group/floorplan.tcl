source flow/cpr_group/settings.tcl

read_views
read_timing
read_verilog $build_dir/synth.v
link_design cpr_group
read_sdc constraints/cpr_group/flow.sdc
set block [ord::get_db_block]
set db [ord::get_db]

# outline
set partition_master [$db findMaster cpr_subcarrier]
set partition_width [microns [$partition_master getWidth]]
set partition_height [microns [$partition_master getHeight]]
set sram_master [$db findMaster fakeram_256x64]
set sram_width [microns [$sram_master getWidth]]
set sram_height [microns [$sram_master getHeight]]
set row_height 0.27
set margin_x 0.864
set margin_y 1.08
set channel_min [flow_setting CHANNEL_MIN]
set channel_max [flow_setting CHANNEL_MAX]

# the die is 2:1, tall enough for the spine over the partition row and wide
# enough for four partitions with the narrowest channels between them
set die_height [expr {[flow_setting SPINE_HEIGHT] + $partition_height + 2 * $margin_y}]
set row_width [expr {4 * $partition_width + 3 * $channel_min + 2 * $margin_x}]
if {2 * $die_height < $row_width} {
  set die_height [expr {$row_width / 2.0}]
}
set die_height [expr {ceil($die_height / (2 * $row_height)) * 2 * $row_height}]
set die_width [expr {2 * $die_height}]
set channel [expr {($die_width - 2 * $margin_x - 4 * $partition_width) / 3.0}]
if {$channel > $channel_max} {
  error "channels of [format %.2f $channel] um exceed $channel_max um: the partition outline no longer fits a 2:1 die"
}
set spine_bottom [expr {$margin_y + $partition_height}]
set spine_top [expr {$die_height - $margin_y}]
puts [format "die %.3f x %.3f um, spine %.2f um, channels %.2f um" $die_width $die_height [expr {$spine_top - $spine_bottom}] $channel]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
source $platform_dir/openRoad/make_tracks.tcl

# partitions in a row under the spine, flush with the south core edge, on an
# x grid that keeps their M5 pins on the top's M5 tracks
proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

set partitions [instances_of cpr_subcarrier]
if {[llength $partitions] != 4} {
  error "expected four cpr_subcarrier instances, found [llength $partitions]"
}
set index 0
foreach inst $partitions {
  set x [snap [expr {$margin_x + $index * ($partition_width + $channel)}] 0.432]
  # The east one goes as far east as the M5 pitch allows from the west one.
  # Flush with the core edge, its pins were off the tracks, and the router
  # found no access to one of them.
  if {$index == 3} {
    set x [expr {$margin_x + floor(($die_width - 2 * $margin_x - $partition_width) / 0.048) * 0.048}]
  }
  place_inst -name [$inst getName] -location [list $x $margin_y] -orientation R0 -status FIRM
  incr index
}

# monitor SRAMs at the centre of the north edge, pins facing each other
set srams [instances_of fakeram_256x64]
set sram_gap [flow_setting SRAM_GAP]
set centre [expr {$die_width / 2.0}]
set sram_y [snap [expr {$spine_top - $sram_height}] 0.048]
place_inst -name [[lindex $srams 0] getName] -orientation MY -status FIRM \
  -location [list [snap [expr {$centre - $sram_gap / 2 - $sram_width}] 0.432] $sram_y]
place_inst -name [[lindex $srams 1] getName] -orientation R0 -status FIRM \
  -location [list [snap [expr {$centre + $sram_gap / 2}] 0.432] $sram_y]

# keep-outs: channels hold only routing, the SRAMs get a halo, and the
# corridor under the SRAMs is left to the east-west buses
proc hard_blockage {x0 y0 x1 y1} {
  odb::dbBlockage_create [ord::get_db_block] [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
}

# taps ignore placement blockages, so the corridor loses its rows instead
proc cut_rows_in {x0 y0 x1 y1} {
  set block [ord::get_db_block]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= [dbu $y1] || [$box yMax] <= [dbu $y0] || [$box xMin] >= [dbu $x1] || [$box xMax] <= [dbu $x0]} {
      continue
    }
    set site [$row getSite]
    set site_width [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set row_x0 [$box xMin]
    set row_x1 [$box xMax]
    set y [$box yMin]
    odb::dbRow_destroy $row
    set west_sites [expr {([dbu $x0] - $row_x0) / $site_width}]
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_west $site $row_x0 $y $orient HORIZONTAL $west_sites $site_width
    }
    set east_x [expr {$row_x0 + int(ceil(double([dbu $x1] - $row_x0) / $site_width)) * $site_width}]
    set east_sites [expr {($row_x1 - $east_x) / $site_width}]
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_east $site $east_x $y $orient HORIZONTAL $east_sites $site_width
    }
  }
}

set halo [flow_setting SRAM_HALO]
foreach left [lrange $partitions 0 2] right [lrange $partitions 1 3] {
  set west_edge [microns [[$left getBBox] xMax]]
  set east_edge [microns [[$right getBBox] xMin]]
  hard_blockage $west_edge $margin_y $east_edge $spine_bottom
}
hard_blockage 0 $margin_y $margin_x $spine_bottom
hard_blockage [expr {$die_width - $margin_x}] $margin_y $die_width $spine_bottom

# rows stop at the macros, and no row is left in the channels
cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width 10.0
set sram_west [microns [[[lindex $srams 0] getBBox] xMin]]
set sram_east [microns [[[lindex $srams 1] getBBox] xMax]]
cut_rows_in [expr {$sram_west - $halo}] $spine_bottom [expr {$sram_east + $halo}] [expr {$sram_y - $halo}]

tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L

# pins
proc track {value offset pitch} {
  return [expr {round(round(($value - $offset) / $pitch) * $pitch * 1000.0 + $offset * 1000.0) / 1000.0}]
}

proc pin_row {names edge from to} {
  global die_width die_height
  set count [llength $names]
  set step [expr {($to - $from) / double($count)}]
  set index 0
  foreach name $names {
    set along [expr {$from + ($index + 0.5) * $step}]
    switch $edge {
      west {
        place_pin -pin_name $name -layer M4 -location [list 0 [track $along 0.012 0.048]] -pin_size {0.36 0.024} -force_to_die_boundary
      }
      east {
        place_pin -pin_name $name -layer M4 -location [list $die_width [track $along 0.012 0.048]] -pin_size {0.36 0.024} -force_to_die_boundary
      }
      north {
        place_pin -pin_name $name -layer M5 -location [list [track $along 0.012 0.048] $die_height] -pin_size {0.024 0.36} -force_to_die_boundary
      }
    }
    incr index
  }
}

proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# symbols: bit 0 at the south end of the spine, valid and marker at the north end
set symbol_from [expr {$spine_bottom + 0.5}]
set symbol_to [expr {$spine_top - 0.5}]
pin_row [concat [bus sym_in_data 512] sym_in_valid sym_in_block] west $symbol_from $symbol_to
pin_row [concat [bus sym_out_data 512] sym_out_valid sym_out_pilot] east $symbol_from $symbol_to

# north edge: clocks, resets and enables at the centre, feedback to the
# west of it, ring to the east, and each partition's chain ends over it
pin_row {core_rst_n scan_en core_clk test_mode ring_rst_n} north [expr {$centre - 3}] [expr {$centre + 3}]
pin_row [concat [bus fb_data 40] fb_valid] north [expr {$centre - 48}] [expr {$centre - 6}]
pin_row [concat ring_clk [bus ring_in_data 16] ring_in_valid [bus ring_out_data 16] ring_out_valid {scan_in[16]} {scan_out[16]}] north \
  [expr {$centre + 6}] [expr {$centre + 50}]
foreach inst $partitions {
  regexp {(\d+)$} [$inst getName] -> p
  set x0 [microns [[$inst getBBox] xMin]]
  set x1 [microns [[$inst getBBox] xMax]]
  set names {}
  for {set c 0} {$c < 4} {incr c} {
    lappend names "scan_in\[[expr {4 * $p + $c}]\]" "scan_out\[[expr {4 * $p + $c}]\]"
  }
  # the middle partitions keep their chain pins clear of the feedback and ring pins
  if {$p < 2} {
    pin_row $names north [expr {$x0 + 8}] [expr {$x0 + 16}]
  } else {
    pin_row $names north [expr {$x1 - 16}] [expr {$x1 - 8}]
  }
}

# the symbol banks stand at the two ends of the spine beside their pins, the
# output bank over u_subcarrier3 so that the south-edge pins of the late
# revision lie straight under it. The registers are held for global placement
# and released to the legalizer afterwards.
proc bank_register {net direction depth} {
  foreach iterm [$net getITerms] {
    if {($direction eq "load" && ![$iterm isInputSignal]) || ($direction eq "driver" && ![$iterm isOutputSignal])} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match DFF* $master]} {
      return $inst
    }
    if {$depth < 2 && [regexp {^(BUF|INV)} $master]} {
      foreach other [$inst getITerms] {
        if {[$other getSigType] eq "SIGNAL" && [$other getNet] ne "NULL" && [$other getNet] ne $net} {
          set found [bank_register [$other getNet] $direction [expr {$depth + 1}]]
          if {$found ne ""} {
            return $found
          }
        }
      }
    }
  }
  return ""
}

proc place_bank {pattern direction x_from step} {
  global spine_bottom row_height
  set block [ord::get_db_block]
  set used {}
  set count 0
  foreach bterm [$block getBTerms] {
    if {![string match $pattern [$bterm getName]]} {
      continue
    }
    set inst [bank_register [$bterm getNet] $direction 0]
    if {$inst eq ""} {
      continue
    }
    set pin_y [microns [[$bterm getBBox] yMin]]
    set row [expr {int(($pin_y - $spine_bottom) / $row_height)}]
    set column [expr {[dict exists $used $row] ? [dict get $used $row] : 0}]
    dict set used $row [expr {$column + 1}]
    set x [expr {$x_from + $column * $step}]
    $inst setLocation [dbu $x] [dbu [expr {$spine_bottom + $row * $row_height}]]
    $inst setPlacementStatus LOCKED
    incr count
  }
  puts "bank $pattern: $count registers"
}

# The marker register is ungated and feeds the acceptance logic in the
# spine. Held at the west edge, it hung alone 60 ps late on the ungated
# clock tree, so it is left to the placer.
place_bank {sym_in_data*} load [expr {$margin_x + 3.0}] 2.0
place_bank {sym_out_*} driver [expr {$die_width - $margin_x - 5.0}] -2.0

# Each partition's root gate takes active on a clock that is early by the
# partition's insertion delay, so the top keeps only 30% of the period from
# the partition's registers' clock to the pin. Synthesis keeps one active
# register for each partition, and each is held in the spine's first row
# straight above the pin it drives, beside the partition's clock pin.
foreach partition {u_subcarrier0 u_subcarrier1 u_subcarrier2 u_subcarrier3} {
  set iterm [[[ord::get_db_block] findInst $partition] findITerm active]
  set inst [bank_register [$iterm getNet] driver 0]
  if {$inst eq ""} {
    error "no register drives $partition/active"
  }
  set box [$iterm getBBox]
  set x [expr {floor([microns [expr {([$box xMin] + [$box xMax]) / 2}]] / 0.054) * 0.054}]
  $inst setLocation [dbu $x] [dbu $spine_bottom]
  $inst setPlacementStatus LOCKED
  puts [format "active register %s for %s at x %.3f um" [$inst getName] $partition $x]
}

source flow/cpr_group/scan.tcl
swap_scan_flops

report_design_area
save_stage floorplan
