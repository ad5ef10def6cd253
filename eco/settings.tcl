source flow/cpr_group/settings.tcl
set_thread_count 12

# the revision reads the base's databases and writes its own folder
set base_dir $build_dir
set build_dir build/cpr_group_south
file mkdir $build_dir

proc output_bterms {} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match sym_out_* [$bterm getName]]} {
      lappend found $bterm
    }
  }
  return $found
}

# The base's flow SDC already closes both symbol budgets at 50%, the
# revision's figure, and leaves scan_en free so that shift paths are repaired.
proc load_round {odb spef} {
  global dont_use
  set ::clock_tree_built 1
  read_timing
  read_db $odb
  read_sdc constraints/cpr_group/flow.sdc
  set_parasitics
  set_routing
  set_dont_use $dont_use
  set_propagated_clock [all_clocks]
  read_parasitics $spef
}

proc report_round {label} {
  global build_dir
  puts "$label:"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  foreach {name direction} {sym_in -from sym_out -to} {
    foreach {delay corner} {max slow min fast} {
      set path [find_timing_paths -path_delay $delay $direction [get_ports ${name}_*] -corner $corner]
      puts [format "%s %s slack %.1f ps" $name $delay [get_property $path slack]]
    }
  }
  report_check_types -max_slew -max_capacitance -violators
  set file [string map {" " _} $label]
  report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
    -fields {fanout cap slew} > $build_dir/${file}_setup_paths.txt
  report_checks -path_delay max -corner slow -to [get_ports sym_out_*] -group_path_count 5 -endpoint_path_count 1 \
    -fields {fanout cap slew} > $build_dir/${file}_output_paths.txt
  report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 > $build_dir/${file}_hold_paths.txt
}

# cells that differ from the start of the round, by kind
proc report_changes {before} {
  set added 0
  set resized 0
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[string match FILLER* [[$inst getMaster] getName]]} {
      continue
    }
    if {![dict exists $before $name]} {
      incr added
      continue
    }
    lassign [dict get $before $name] master x y
    if {$master ne [[$inst getMaster] getName]} {
      incr resized
    }
    if {[list $x $y] ne [$inst getLocation]} {
      incr moved
    }
  }
  return [list $added $resized $moved]
}

proc gcell_index {edges value} {
  set index 0
  while {$index < [llength $edges] - 1 && [lindex $edges [expr {$index + 1}]] <= $value} {
    incr index
  }
  return $index
}

# Only the given nets are routed globally, around the wires in place. The
# global router closes M7 over a hardened block whose obstructions reach M6,
# so each pin of the output bus is lifted to the foot of the spine while the
# router runs, and the straight M7 drop over the partition is added to the
# net's guides afterwards.
proc global_route_nets {name nets} {
  global build_dir
  set block [ord::get_db_block]
  set m7 [[[ord::get_db] getTech] findLayer M7]
  set foot [expr {[[[$block findInst [lindex [flow_setting RESERVED_M7] 0]] getBBox] yMax] + [dbu 0.22]}]
  set lifted {}
  set bus {}
  set others {}
  foreach net_name $nets {
    set net [$block findNet $net_name]
    set south 0
    foreach bterm [$net getBTerms] {
      set pin [lindex [$bterm getBPins] 0]
      set box [lindex [$pin getBoxes] 0]
      if {[$box getTechLayer] ne $m7 || [$box yMin] != 0} {
        continue
      }
      set x0 [$box xMin]
      set x1 [$box xMax]
      set y1 [$box yMax]
      lappend lifted [list $bterm $x0 $x1 $y1]
      odb::dbBPin_destroy $pin
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin $m7 $x0 $foot $x1 [expr {$foot + $y1}]
      $pin setPlacementStatus PLACED
      set south 1
    }
    if {$south} {
      lappend bus $net
    } else {
      lappend others $net
    }
  }

  if {[llength $others]} {
    foreach net $others {
      grt::add_net_to_route $net
    }
    global_route -congestion_iterations 50 -congestion_report_file $build_dir/${name}_congestion.rpt -verbose
  }

  # The bus stays on M4 and above. Left free, the router took some of its
  # legs in the spine on M2 and M3, up to 3.4 kohm, and one port buffer
  # broke the slew limit.
  if {[llength $bus]} {
    set_routing_layers -signal M4-[flow_setting MAX_ROUTING_LAYER]
    foreach net $bus {
      grt::add_net_to_route $net
    }
    global_route -congestion_iterations 50 -congestion_report_file $build_dir/${name}_bus_congestion.rpt -verbose
    set_routing
  }

  # pins back on the south edge, each with its drop
  set grid [$block getGCellGrid]
  set columns [$grid getGridX]
  set rows [$grid getGridY]
  lappend columns [[$block getDieArea] xMax]
  lappend rows [[$block getDieArea] yMax]
  set top_row [gcell_index $rows [expr {$foot + [dbu 0.18]}]]
  foreach item $lifted {
    lassign $item bterm x0 x1 y1
    odb::dbBPin_destroy [lindex [$bterm getBPins] 0]
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin $m7 $x0 0 $x1 $y1
    $pin setPlacementStatus FIRM
    set column [gcell_index $columns [expr {($x0 + $x1) / 2}]]
    for {set row 0} {$row <= $top_row} {incr row} {
      set box [odb::new_Rect [lindex $columns $column] [lindex $rows $row] \
        [lindex $columns [expr {$column + 1}]] [lindex $rows [expr {$row + 1}]]]
      set guide [odb::dbGuide_create [$bterm getNet] $m7 $m7 $box 0]
      if {$row == 0} {
        $guide setIsConnectedToTerm 1
      }
    }
  }
  puts "global route $name: [llength $nets] nets, [llength $lifted] of them to the south edge"
}

# route what the round changed, then fill
proc route_round {name before {more_nets {}}} {
  global build_dir
  set changed [legalize_changed $before]
  set touched [lsort -unique [concat [unroute_changed $before] $more_nets]]
  lassign [report_changes $before] added resized moved
  puts "round $name: $added cells added, $resized resized, $moved moved, [llength $touched] nets routed again"
  global_route_nets $name $touched
  detailed_route_clean $name
  check_antennas -report_file $build_dir/${name}_antennas.rpt

  # fillers only, one pair for each threshold voltage, as in the base
  filler_placement [concat {*}[lmap vt {L R SL} {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
  global_connect
  check_placement
}
