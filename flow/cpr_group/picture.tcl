# pictures of the top as indexed-colour PNG, drawn from the database

set palette {
  255 255 255   0 0 0   214 214 214   150 150 150
  70 110 200    40 160 70   230 130 30   140 70 170
  150 100 60    210 40 40   60 190 200   190 190 160
  0 0 0         250 240 190 255 255 255  255 255 255
  235 245 235   170 220 120   250 220 60   245 140 40
  220 30 30     120 0 0
}
set colour(outline) 1
set colour(partition) 2
set colour(sram) 3
set colour(logic) 4
set colour(input) 5
set colour(output) 6
set colour(estimate) 7
set colour(monitor) 8
set colour(ring) 9
set colour(buffer) 10
set colour(tap) 11
set colour(pin) 12
set colour(channel) 13
set heat {16 17 18 19 20 21}

proc new_raster {width height} {
  set row [lrepeat $width 0]
  return [lrepeat $height $row]
}

proc fill {rasterName x0 y0 x1 y1 colour} {
  upvar 1 $rasterName raster
  global scale
  set height [llength $raster]
  set width [llength [lindex $raster 0]]
  set px0 [expr {max(0, int(floor($x0 / $scale)))}]
  set px1 [expr {min($width - 1, max($px0, int(ceil($x1 / $scale)) - 1))}]
  set py0 [expr {max(0, $height - int(ceil($y1 / $scale)))}]
  set py1 [expr {min($height - 1, max($py0, $height - 1 - int(floor($y0 / $scale))))}]
  for {set y $py0} {$y <= $py1} {incr y} {
    for {set x $px0} {$x <= $px1} {incr x} {
      lset raster $y $x $colour
    }
  }
}

proc frame {rasterName x0 y0 x1 y1 colour} {
  upvar 1 $rasterName raster
  global scale
  fill raster $x0 $y0 $x1 [expr {$y0 + $scale}] $colour
  fill raster $x0 [expr {$y1 - $scale}] $x1 $y1 $colour
  fill raster $x0 $y0 [expr {$x0 + $scale}] $y1 $colour
  fill raster [expr {$x1 - $scale}] $y0 $x1 $y1 $colour
}

proc png_chunk {type data} {
  set body $type$data
  return [binary format I [string length $data]]$body[binary format I [zlib crc32 $body]]
}

proc write_png {path raster} {
  global palette
  set height [llength $raster]
  set width [llength [lindex $raster 0]]
  set pixels ""
  foreach row $raster {
    append pixels [binary format cc* 0 $row]
  }
  set file [open $path wb]
  puts -nonewline $file [binary format c8 {137 80 78 71 13 10 26 10}]
  puts -nonewline $file [png_chunk IHDR [binary format IIccccc $width $height 8 3 0 0 0]]
  puts -nonewline $file [png_chunk PLTE [binary format c* $palette]]
  puts -nonewline $file [png_chunk IDAT [zlib compress $pixels 9]]
  puts -nonewline $file [png_chunk IEND ""]
  close $file
}

proc cell_colour {inst} {
  global colour
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {[string match TAPCELL* $master]} {
    return $colour(tap)
  }
  switch -glob $name {
    u_input_stage.* { return $colour(input) }
    u_output_stage.* { return $colour(output) }
    u_unwrap.* - u_fit.* - u_freq_track.* { return $colour(estimate) }
    u_monitor.* { return $colour(monitor) }
    u_ring_node.* - u_core_config.* { return $colour(ring) }
  }
  if {[regexp {^(BUF|INV|HB)} $master]} {
    return $colour(buffer)
  }
  return $colour(logic)
}

# the floorplan with every cell coloured by its unit
proc draw_layout {block} {
  global colour scale
  set die [$block getDieArea]
  set width [expr {int(ceil([microns [$die xMax]] / $scale))}]
  set height [expr {int(ceil([microns [$die yMax]] / $scale))}]
  set raster [new_raster $width $height]
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    fill raster [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]] $colour(channel)
  }
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set x0 [microns [$box xMin]]
    set y0 [microns [$box yMin]]
    set x1 [microns [$box xMax]]
    set y1 [microns [$box yMax]]
    switch [[$inst getMaster] getName] {
      cpr_subcarrier {
        fill raster $x0 $y0 $x1 $y1 $colour(partition)
        frame raster $x0 $y0 $x1 $y1 $colour(outline)
      }
      fakeram_256x64 {
        fill raster $x0 $y0 $x1 $y1 $colour(sram)
        frame raster $x0 $y0 $x1 $y1 $colour(outline)
      }
      default {
        fill raster $x0 $y0 $x1 $y1 [cell_colour $inst]
      }
    }
  }
  foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
      set box [$pin getBBox]
      fill raster [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]] $colour(pin)
    }
  }
  frame raster 0 0 [microns [$die xMax]] [microns [$die yMax]] $colour(outline)
  return $raster
}

# global-route usage over capacity in each gcell of the spine and channels,
# for the worse of the two directions, with the macros drawn over it in grey
proc draw_congestion {block} {
  global colour scale heat
  set die [$block getDieArea]
  set width [expr {int(ceil([microns [$die xMax]] / $scale))}]
  set height [expr {int(ceil([microns [$die yMax]] / $scale))}]
  set raster [new_raster $width $height]
  set grid [$block getGCellGrid]
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  lappend xs [$die xMax]
  lappend ys [$die yMax]
  set layers {}
  foreach layer [[[$block getDb] getTech] getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= 2 && [$layer getRoutingLevel] <= 7} {
      lappend layers $layer
    }
  }
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [$inst getBBox]
    }
  }
  set worst 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set x [expr {([lindex $xs $i] + [lindex $xs $i+1]) / 2}]
      set y [expr {([lindex $ys $j] + [lindex $ys $j+1]) / 2}]
      set inside 0
      foreach box $macros {
        if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
          set inside 1
        }
      }
      if {$inside} {
        continue
      }
      set capacity(HORIZONTAL) 0
      set capacity(VERTICAL) 0
      set usage(HORIZONTAL) 0
      set usage(VERTICAL) 0
      foreach layer $layers {
        set direction [$layer getDirection]
        set capacity($direction) [expr {$capacity($direction) + [$grid getCapacity $layer $i $j]}]
        set usage($direction) [expr {$usage($direction) + [$grid getUsage $layer $i $j]}]
      }
      set ratio 0.0
      foreach direction {HORIZONTAL VERTICAL} {
        if {$capacity($direction) > 0} {
          set ratio [expr {max($ratio, double($usage($direction)) / $capacity($direction))}]
        } elseif {$usage($direction) > 0} {
          set ratio 2.0
        }
      }
      set worst [expr {max($worst, $ratio)}]
      set bucket [expr {$ratio > 1.0 ? 5 : $ratio > 0.9 ? 4 : $ratio > 0.75 ? 3 : $ratio > 0.5 ? 2 : $ratio > 0.25 ? 1 : 0}]
      fill raster [microns [lindex $xs $i]] [microns [lindex $ys $j]] [microns [lindex $xs $i+1]] [microns [lindex $ys $j+1]] [lindex $heat $bucket]
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      fill raster [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]] $colour(partition)
      frame raster [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]] $colour(outline)
    }
  }
  frame raster 0 0 [microns [$die xMax]] [microns [$die yMax]] $colour(outline)
  puts [format "congestion: worst gcell outside the macros at %.0f%% of its capacity" [expr {100 * $worst}]]
  return $raster
}
