# Edits of a routed database

# Return a cell's place, size and orientation
proc cell_state {inst} {
  return [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
}

# Return a net's pins
proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
}

# Note every cell's state and every signal net's pins, to find what an edit touches
proc note_routed_state {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [cell_state $inst]
  }
  set nets [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
      dict set nets [$net getName] [net_pins $net]
    }
  }
  return [list $cells $nets]
}

# Legalize the new and resized cells, holding every other cell where it is
proc legalize_changed_cells {cells_before} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [lindex [dict get $cells_before $name] 1] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Move each cell that an edit added to the middle of its loads, or beside its one load
# Repair places a new buffer where its estimate of the net puts it, which on a routed database can be beside
# the driver, far from the loads that the buffer takes over. Cells whose names match one of keep_patterns stay
# where they are.
proc place_added_cells_at_loads {cells_before keep_patterns} {
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set kept [dict exists $cells_before $name]
    foreach pattern $keep_patterns {
      if {[string match $pattern $name]} {
        set kept 1
      }
    }
    if {$kept} continue
    set points {}
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal]} {
          lassign [$load getAvgXY] found x y
          if {$found} {
            lappend points [list $x $y]
          }
        }
      }
    }
    if {![llength $points]} continue
    set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
    $inst setLocation $x $y
    incr moved
  }
  puts "Moved $moved added cells to their loads"
}

# Report the largest distance from an added cell to its farthest load
proc report_added_cell_reach {cells_before} {
  set largest 0
  set largest_name ""
  set added 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] || [regexp {fill|antenna} [[$inst getMaster] getName]]} continue
    incr added
    lassign [$inst getLocation] cell_x cell_y
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach load [[$iterm getNet] getITerms] {
        if {![$load isInputSignal]} continue
        lassign [$load getAvgXY] found x y
        set distance [ord::dbu_to_microns [expr {abs($x - $cell_x) + abs($y - $cell_y)}]]
        if {$found && $distance > $largest} {
          set largest $distance
          set largest_name $name
        }
      }
    }
  }
  puts [format "Added cells: %d, largest distance to a load %.1f um (%s)" $added $largest $largest_name]
}

# Destroy the wires of the nets on new, moved or resized cells and of the nets whose pins changed
proc destroy_touched_wires {cells_before nets_before} {
  set touched [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [cell_state $inst]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if {![$net isSpecial] && (![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net])} {
      dict set touched $name $net
    }
  }
  foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  return [dict size $touched]
}

# Return the nets that the antenna checker finds over the ratio, from its report
proc antenna_violating_nets {report} {
  check_antennas -report_file $report
  set handle [open $report]
  set nets {}
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^Net:\s+(\S+)} $line -> name]} {
      lappend nets $name
    }
  }
  close $handle
  return [lsort -unique $nets]
}

# Move nets' guides off the lowest routing layer, so that a long run there changes layer before it reaches a gate
# A diode did not bring a net with a long Metal2 run under the ratio, since the router joined the diodes above
# Metal2, and global routing again in a later session keeps the old guides. Each guide on the lowest layer
# moves to the next layer of the same direction, and each pin's cell gets a guide on every layer up to it, so
# that the wire leaves the pin in a via stack. The net's wires are destroyed for the detailed router.
proc lift_net_guides {names high} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set low_layer [$tech findLayer $::min_routing_layer]
  set high_layer [$tech findLayer $high]
  set stack {}
  for {set level [$low_layer getRoutingLevel]} {$level <= [$high_layer getRoutingLevel]} {incr level} {
    lappend stack [$tech findRoutingLayer $level]
  }
  foreach name $names {
    set net [$block findNet $name]
    set runs {}
    set pins {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[$guide getLayer] eq $low_layer} {
        lappend runs $rect
        odb::dbGuide_destroy $guide
      } elseif {[[$guide getLayer] getRoutingLevel] < [$low_layer getRoutingLevel]} {
        lappend pins $rect
      }
    }
    foreach rect $runs {
      odb::dbGuide_create $net $high_layer $high_layer [odb::new_Rect {*}$rect] 0
    }
    foreach rect $pins {
      foreach layer $stack {
        odb::dbGuide_create $net $layer $layer [odb::new_Rect {*}$rect] 0
      }
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "Lifted [llength $runs] guides of $name from [$low_layer getName] to $high"
  }
}

# Stop the stage on any net left over the antenna ratio
proc stop_on_antenna_violations {stage} {
  set nets [antenna_violating_nets $::out/${stage}_antenna.rpt]
  if {[llength $nets]} {
    error "$stage leaves [llength $nets] nets over the antenna ratio: [join $nets { }]"
  }
  puts "$stage leaves no net over the antenna ratio"
}

# Repair antennas on the routed wires in up to three rounds, routing the changed nets again after each
# Each round gives diodes to the nets within 10% of the ratio, not only to those over it, since the GDS reads a
# net's ratio up to 1% above this checker: a flop's data net that read 199.38 here read 200.33 in the GDS.
proc repair_antenna_rounds {stage} {
  for {set round 1} {$round <= 3} {incr round} {
    set before [diode_count $::antenna_cell]
    repair_antennas $::antenna_cell -iterations 1 -ratio_margin 10
    set added [expr {[diode_count $::antenna_cell] - $before}]
    puts "Antenna round $round: $added diodes on nets within 10% of the ratio"
    if {$added == 0} break
    global_connect
    detailed_route -output_drc $::out/${stage}_drc.rpt -droute_end_iter 64 -verbose 1
  }
}

# Route the touched nets, repair antennas on the new wires, fill the free sites again and join the supplies
# A diode goes beside each gate that a long wire charges, while the fill cells are out, and the changed nets
# are routed again after each round. A net that diodes leave over the ratio is routed again off the lowest
# layer, followed by more rounds of repair, and the stage stops if any net is still over it after two such
# passes. Routing the lifted nets again can push a neighbouring net over the ratio, so each pass repairs again.
proc route_touched_nets {stage} {
  global_route -end_incremental -congestion_report_file $::out/${stage}_congestion.rpt
  detailed_route -output_drc $::out/${stage}_drc.rpt -droute_end_iter 64 -verbose 1
  repair_antenna_rounds $stage
  for {set pass 1} {$pass <= 2} {incr pass} {
    set nets [antenna_violating_nets $::out/${stage}_antenna.rpt]
    if {![llength $nets]} break
    puts "Routing [llength $nets] nets again off the lowest layer, pass $pass: [join $nets { }]"
    lift_net_guides $nets $::antenna_lift_layer
    detailed_route -output_drc $::out/${stage}_drc.rpt -droute_end_iter 64 -verbose 1
    repair_antenna_rounds $stage
  }
  stop_on_antenna_violations $stage
  filler_placement $::fill_cells
  global_connect
  check_placement -verbose
}
