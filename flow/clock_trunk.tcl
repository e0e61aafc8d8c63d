# Core clock trunk and spine

# Place one clock buffer centred on a point, driven from a net, and return its output net
proc add_clock_buffer {name net_name master_name x y input_net} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input_net
  set output_net [odb::dbNet_create $block $net_name]
  $output_net setSigType CLOCK
  [$buffer findITerm X] connect $output_net
  return $output_net
}

# Hang sinks {iterm x y} on a new tap buffer at their centre of gravity, and record the tap
# A tap whose centre falls on a macro goes to the sink nearest that centre.
proc add_clock_tap {name label sinks input_net latency} {
  set block [ord::get_db_block]
  set x [expr {round([tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 1}]] / double([llength $sinks]))}]
  set y [expr {round([tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 2}]] / double([llength $sinks]))}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
      set distances [lmap sink $sinks {
        list [expr {abs([lindex $sink 1] - $x) + abs([lindex $sink 2] - $y)}] [lindex $sink 1] [lindex $sink 2]
      }]
      lassign [lindex [lsort -integer -index 0 $distances] 0] distance x y
      break
    }
  }
  set net [add_clock_buffer $name ${name}_net $::clock_root_buffer $x $y $input_net]
  foreach sink $sinks {
    [lindex $sink 0] connect $net
  }
  dict set ::clock_tap_pins $name [lmap sink $sinks {
    set iterm [lindex $sink 0]
    string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
  }]
  dict set ::clock_tap_latency $name $latency
  puts [format "Clock tap %s at (%.0f, %.0f) um: %s" $name [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $label]
  return $net
}

# Split sinks {iterm x y} in two at the median of their wider side, a given number of times
proc split_sinks {sinks depth} {
  if {$depth == 0 || [llength $sinks] < 2} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] [expr {$depth - 1}]] \
    [split_sinks [lrange $sorted $half end] [expr {$depth - 1}]]]
}

# Split the clock nets that drive more loads than the fanout limit
# In a compact region the tree builder can leave a root driving every leaf buffer, so those loads are
# grouped by place behind new buffers of their own.
proc split_clock_nets {limit} {
  set block [ord::get_db_block]
  set count 0
  foreach inst [$block getInsts] {
    if {![regexp {^(clkbuf|clock)_} [$inst getName]]} continue
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL"} continue
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        lappend loads [list $iterm $x $y]
      }
    }
    if {[llength $loads] <= $limit} continue
    set depth [expr {int(ceil(log(ceil([llength $loads] / double($limit))) / log(2)))}]
    foreach group [split_sinks $loads $depth] {
      set x [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / double([llength $group]))}]
      foreach load $group {
        [lindex $load 0] disconnect
      }
      set group_net [add_clock_buffer clock_split_$count clock_split_net_$count $::clock_root_buffer $x $y $net]
      foreach load $group {
        [lindex $load 0] connect $group_net
      }
      incr count
    }
    puts "Split [$net getName] with [llength $loads] loads behind buffers of its own"
  }
}

# Return whether a point lies inside a box {x_min y_min x_max y_max}
proc point_in_box {box x y} {
  lassign $box x_min y_min x_max y_max
  return [expr {$x > $x_min && $x < $x_max && $y > $y_min && $y < $y_max}]
}

# Return the boxes of every macro and placement blockage, each grown by a margin
proc placement_obstacles {margin} {
  set block [ord::get_db_block]
  set shapes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend shapes [$inst getBBox]
    }
  }
  foreach blockage [$block getBlockages] {
    lappend shapes [$blockage getBBox]
  }
  return [lmap box $shapes {
    list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] [expr {[$box xMax] + $margin}] \
      [expr {[$box yMax] + $margin}]
  }]
}

# Return a point {x y} moved off the obstacles to the nearest free point beside them
# A macro's halo is a blockage, and two memories of a pair stand with their halos overlapping, so the edges of
# each box that a candidate falls in are tried in turn.
proc point_off_obstacles {boxes x y} {
  set candidates [list [list 0 $x $y]]
  for {set round 0} {$round < 4} {incr round} {
    set next {}
    foreach candidate [lsort -integer -index 0 $candidates] {
      lassign $candidate distance candidate_x candidate_y
      set covering {}
      foreach box $boxes {
        if {[point_in_box $box $candidate_x $candidate_y]} {
          lappend covering $box
        }
      }
      if {[llength $covering] == 0} {
        return [list $candidate_x $candidate_y]
      }
      foreach box $covering {
        lassign $box x_min y_min x_max y_max
        foreach {edge_x edge_y} [list $x_min $candidate_y $x_max $candidate_y $candidate_x $y_min $candidate_x $y_max] {
          lappend next [list [expr {abs($edge_x - $x) + abs($edge_y - $y)}] $edge_x $edge_y]
        }
      }
    }
    set candidates $next
  }
  return [list $x $y]
}

# Repeat every tap's feed that runs farther than two steps of the given distance from its driver
# A spine or macro branch buffer drives taps up to 1.4 mm away, and the routed delay of such a wire is far from
# its estimate and varies from one route to the next. On the release 1.1 build the east spine reached its four
# south-east taps 0.47 to 0.57 ns after its buffer with 1 ns slews, against 0.2 to 0.27 ns on an earlier build
# of the same trunk, and route repair then delayed every other tap to meet them. Each far tap gets a line of its
# own, down from the driver and then across to the tap, with a buffer at every step. A shorter feed stays one
# wire, since a buffer there would delay the lanes' taps, which set the balance's target.
proc repeat_clock_feeds {distance_um} {
  set block [ord::get_db_block]
  set step [expr {round($distance_um * [$block getDbUnitsPerMicron])}]
  set obstacles [placement_obstacles [expr {round(5.0 * [$block getDbUnitsPerMicron])}]]
  set count 0
  set lines 0
  dict for {tap pins} $::clock_tap_pins {
    set input [[$block findInst $tap] findITerm A]
    set feed [$input getNet]
    lassign [[net_driver $feed] getAvgXY] found driver_x driver_y
    lassign [$input getAvgXY] found tap_x tap_y
    set rise [expr {abs($tap_y - $driver_y)}]
    set length [expr {$rise + abs($tap_x - $driver_x)}]
    if {$length <= 2 * $step} continue
    set repeaters [expr {int(ceil(double($length) / $step)) - 1}]

    # Place the buffers evenly along the feed, each off the macros and their halos
    $input disconnect
    set net $feed
    for {set i 1} {$i <= $repeaters} {incr i} {
      set distance [expr {$length * $i / ($repeaters + 1)}]
      if {$distance <= $rise} {
        set x $driver_x
        set y [expr {$driver_y + ($tap_y > $driver_y ? $distance : -$distance)}]
      } else {
        set x [expr {$driver_x + ($tap_x > $driver_x ? $distance - $rise : $rise - $distance)}]
        set y $tap_y
      }
      lassign [point_off_obstacles $obstacles $x $y] x y
      set net [add_clock_buffer ${tap}_feed_$i ${tap}_feed_net_$i $::clock_root_buffer $x $y $net]
    }
    $input connect $net
    incr count $repeaters
    incr lines
  }
  puts "Repeated the feeds of $lines clock taps with $count buffers at most $distance_um um apart"
}

# Return the loads {iterm x y} of a tree buffer and its dummy loads, which drive nothing
proc tree_buffer_loads {buffer} {
  set loads {}
  set dummies {}
  set net [[$buffer findITerm X] getNet]
  if {$net eq "NULL"} {
    return [list $loads $dummies]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    lassign [$iterm getAvgXY] found x y
    set driving 0
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        set driving 1
      }
    }
    if {$driving || [[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
      lappend loads [list $iterm $x $y]
    } else {
      lappend dummies [list $iterm $x $y]
    }
  }
  return [list $loads $dummies]
}

# Return how many levels of tree buffers a tree buffer drives, noting each in a dictionary
proc tree_height {name heights_name} {
  upvar $heights_name heights
  if {[dict exists $heights $name]} {
    return [dict get $heights $name]
  }
  set height 0
  foreach load [lindex [tree_buffer_loads [[ord::get_db_block] findInst $name]] 0] {
    set load_name [[[lindex $load 0] getInst] getName]
    if {[string match clkbuf_* $load_name]} {
      set height [expr {max($height, [tree_height $load_name heights] + 1)}]
    }
  }
  dict set heights $name $height
  return $height
}

# Return the tree builder's buffers, each after every buffer that it drives
proc tree_buffers_from_leaves {} {
  set block [ord::get_db_block]
  set heights [dict create]
  set buffers [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] clkbuf_*]
  set ordered [lmap name $buffers {list [tree_height $name heights] $name}]
  return [lmap entry [lsort -integer -index 0 $ordered] {$block findInst [lindex $entry 1]}]
}

# Move each buffer of the tree builder that stands far from its loads to the middle of them, from the leaves up
# A tap's registers lie in the channels between the SRAMs and around the lane, and the tree builder's branch
# points over a macro go to the nearest free rows, so that a leaf buffer could stand in another channel up to
# 1.2 mm from its registers. Their clock pins then see slews over the limit, and a buffer added for them later
# delays them by a whole stage. Each level above follows its loads too, so that every stage carries a share
# of the distance rather than the leaves' feeds alone. A buffer goes to the free point nearest the middle of
# its loads, with its dummy loads.
proc move_clock_tree_to_loads {reach_um} {
  set block [ord::get_db_block]
  set reach [expr {round($reach_um * [$block getDbUnitsPerMicron])}]
  set obstacles [placement_obstacles [expr {round(5.0 * [$block getDbUnitsPerMicron])}]]
  set moved 0
  foreach buffer [tree_buffers_from_leaves] {
    lassign [tree_buffer_loads $buffer] loads dummies
    if {![llength $loads]} continue

    # Measure the farthest load from the buffer's output
    lassign [[$buffer findITerm X] getAvgXY] found driver_x driver_y
    set distance [tcl::mathfunc::max {*}[lmap load $loads {
      expr {abs([lindex $load 1] - $driver_x) + abs([lindex $load 2] - $driver_y)}
    }]]
    if {$distance <= $reach} continue

    # Put the buffer and its dummy loads at the free point nearest the middle of the loads
    set x [expr {round([tcl::mathop::+ {*}[lmap load $loads {lindex $load 1}]] / double([llength $loads]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap load $loads {lindex $load 2}]] / double([llength $loads]))}]
    lassign [point_off_obstacles $obstacles $x $y] x y
    foreach inst [concat [list $buffer] [lmap dummy $dummies {[lindex $dummy 0] getInst}]] {
      set master [$inst getMaster]
      $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    }
    incr moved
  }
  puts "Moved $moved clock tree buffers to the middle of their loads"
}

# Report the farthest register from its leaf buffer
proc report_clock_leaf_reach {} {
  set block [ord::get_db_block]
  set farthest 0
  set farthest_name ""
  foreach buffer [$block getInsts] {
    if {![string match clkbuf_* [$buffer getName]]} continue
    lassign [tree_buffer_loads $buffer] loads
    if {[lsearch -glob [lmap load $loads {[[lindex $load 0] getInst] getName}] clkbuf_*] >= 0} continue
    lassign [[$buffer findITerm X] getAvgXY] found driver_x driver_y
    foreach sink $loads {
      set distance [expr {abs([lindex $sink 1] - $driver_x) + abs([lindex $sink 2] - $driver_y)}]
      if {$distance > $farthest} {
        set farthest $distance
        set farthest_name [$buffer getName]
      }
    }
  }
  puts [format "Farthest register from its clock leaf: %.0f um (%s)" [ord::dbu_to_microns $farthest] $farthest_name]
}

# Return the mean clock arrival under each tap, a lane's own latency included
proc tap_means {} {
  estimate_parasitics -placement
  set means [dict create]
  dict for {tap pins} $::clock_tap_pins {
    set arrivals [lmap pin $pins {get_property [get_pins $pin] arrival_max_rise}]
    dict set means $tap [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals]) \
      + [dict get $::clock_tap_latency $tap]}]
  }
  return $means
}

# Delay the early taps until they meet the flops of the latest taps
# The tree builder grows deeper leaves under the sparse regions near the die's edges, and an SRAM tap has no
# leaves at all. Each round puts one more buffer ahead of every tap that is early, of the size whose delay
# best fits what the tap lacks, and takes the last one away from a tap that has become late. The target is
# the latest tap that has no such buffer, since the buffers ahead of the others change the loads of the
# nets they share. The delays start from the given estimates and follow what each round measures.
proc balance_clock_taps {buffer_delays rounds} {
  set block [ord::get_db_block]
  set means [tap_means]
  set chains [dict create]
  set added 0
  for {set round 0} {$round < $rounds} {incr round} {
    set free [dict filter $means script {tap mean} {expr {![dict exists $chains $tap]}}]
    set target [tcl::mathfunc::max {*}[dict values [expr {[dict size $free] ? $free : $means}]]]
    set changed [dict create]
    dict for {tap mean} $means {
      set early [expr {$target - $mean}]
      set buffer [$block findInst $tap]
      set input [$buffer findITerm A]

      # Take away the last delay of a late tap where that brings it nearer the target
      if {$early < 0.0 && [dict exists $chains $tap]} {
        lassign [lindex [dict get $chains $tap] end] delay_name master_name
        if {abs($early + [dict get $buffer_delays $master_name]) < abs($early)} {
          remove_delay_buffer $input [$block findInst $delay_name] A
          dict set chains $tap [lrange [dict get $chains $tap] 0 end-1]
          if {[llength [dict get $chains $tap]] == 0} {
            dict unset chains $tap
          }
          dict set changed $tap [list $master_name -1]
        }
        continue
      }

      # Choose the size whose delay best fits
      set best ""
      set best_error $early
      dict for {master_name delay} $buffer_delays {
        if {abs($early - $delay) < $best_error} {
          set best $master_name
          set best_error [expr {abs($early - $delay)}]
        }
      }
      if {$best eq ""} continue

      # Insert the buffer between the tap and the net that feeds it
      set feed [$input getNet]
      set delay_name ${tap}_delay_$added
      set delay [odb::dbInst_create $block [[ord::get_db] findMaster $best] $delay_name]
      $delay setLocation {*}[$buffer getLocation]
      $delay setPlacementStatus PLACED
      [$delay findITerm A] connect $feed
      set net [odb::dbNet_create $block ${tap}_delay_net_$added]
      $net setSigType CLOCK
      [$delay findITerm X] connect $net
      $input disconnect
      $input connect $net
      dict lappend chains $tap [list $delay_name $best]
      dict set changed $tap [list $best 1]
      incr added
    }
    if {[dict size $changed] == 0} break

    # Correct each size's delay by what it added or took away
    set before $means
    set means [tap_means]
    set gains [dict create]
    dict for {tap change} $changed {
      lassign $change master_name sign
      dict lappend gains $master_name [expr {$sign * ([dict get $means $tap] - [dict get $before $tap])}]
    }
    dict for {master_name values} $gains {
      dict set buffer_delays $master_name [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    }
  }
  set count [tcl::mathop::+ 0 {*}[lmap chain [dict values $chains] {llength $chain}]]
  set values [dict values $means]
  puts [format "Balanced %d clock taps with %d buffers in %d rounds: %.3f to %.3f ns for a target of %.3f ns" \
    [dict size $means] $count $round [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $target]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
set clock_tap_pins [dict create]
set clock_tap_latency [dict create]

# Take every sink off the core clock pad's net
set pad_output [[$block findInst $clock_trunk_pad] findITerm p2c]
set pad_net [$pad_output getNet]
lassign [$pad_output getAvgXY] found pad_x pad_y
set sinks {}
foreach iterm [$pad_net getITerms] {
  if {$iterm eq $pad_output} continue
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  lappend sinks [list $iterm $x $y]
}
foreach sink $sinks {
  [lindex $sink 0] disconnect
}

# Sort the sinks into flops, SRAMs and lanes by instance, and the test-mode multiplexers
set flops {}
set macros [dict create]
set others {}
foreach sink $sinks {
  set inst [[lindex $sink 0] getInst]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict lappend macros [$inst getName] $sink
  } elseif {[$master isSequential]} {
    lappend flops $sink
  } else {
    lappend others $sink
  }
}

# Run the trunk north from the pad, east between the LL buffer and lane 0, then north to the die centre
# The LL buffer fills the south-west corner of the core and lane 0 stands above it, so the trunk's buffers
# keep to the free rows midway between them.
set corridor_y [expr {([[[$block findInst $ll_buffer] getBBox] yMax] + \
  [[[$block findInst [lindex $lanes 0]] getBBox] yMin]) / 2}]
set bends [list [list $pad_x $pad_y] [list $pad_x $corridor_y] [list $centre_x $corridor_y] \
  [list $centre_x $centre_y]]
set trunk_length 0
foreach start [lrange $bends 0 end-1] end [lrange $bends 1 end] {
  incr trunk_length [expr {abs([lindex $end 0] - [lindex $start 0]) + abs([lindex $end 1] - [lindex $start 1])}]
}
set trunk_buffers [expr {int(ceil($trunk_length / ($clock_trunk_buffer_distance_um * $dbu)))}]

# Place the trunk's buffers evenly along it, the last at the die centre
set net $pad_net
for {set i 1} {$i <= $trunk_buffers} {incr i} {
  set distance [expr {$trunk_length * $i / $trunk_buffers}]
  foreach start [lrange $bends 0 end-1] end [lrange $bends 1 end] {
    set length [expr {abs([lindex $end 0] - [lindex $start 0]) + abs([lindex $end 1] - [lindex $start 1])}]
    if {$distance <= $length} {
      set fraction [expr {$length == 0 ? 0.0 : double($distance) / $length}]
      set x [expr {round([lindex $start 0] + $fraction * ([lindex $end 0] - [lindex $start 0]))}]
      set y [expr {round([lindex $start 1] + $fraction * ([lindex $end 1] - [lindex $start 1]))}]
      break
    }
    set distance [expr {$distance - $length}]
  }
  set net [add_clock_buffer clock_trunk_$i clock_trunk_net_$i $clock_root_buffer $x $y $net]
}
set centre_net $net
puts [format "Clock trunk: %d buffers over %.0f um from %s to the die centre" $trunk_buffers \
  [ord::dbu_to_microns $trunk_length] $clock_trunk_pad]

# Split each side's flops into regions of equal count, each under a tap on that side's spine
# Both spine buffers stand at the same distance from the centre.
set offset [expr {round($clock_spine_offset_um * $dbu)}]
set tap_nets {}
foreach side {west east} sign {-1 1} {
  set side_flops {}
  foreach sink $flops {
    if {($sign < 0) == ([lindex $sink 1] < $centre_x)} {
      lappend side_flops $sink
    }
  }
  set spine_net [add_clock_buffer clock_spine_$side clock_spine_net_$side $clock_root_buffer \
    [expr {$centre_x + $sign * $offset}] $centre_y $centre_net]
  set region 0
  foreach group [split_sinks $side_flops $clock_spine_split_depth] {
    set net [add_clock_tap clock_tap_${side}_$region "[llength $group] flops" $group $spine_net 0.0]
    lappend tap_nets [$net getName]
    incr region
  }

  # Give each SRAM of the side a tap beside its clock pins on a macro branch from the centre
  # A lane needs its clock a whole lane latency ahead of the flops, so its tap hangs on the centre's net.
  set branch_net [add_clock_buffer clock_macro_$side clock_macro_net_$side $clock_root_buffer \
    $centre_x $centre_y $centre_net]
  dict for {name macro_sinks} $macros {
    if {($sign < 0) != ([lindex $macro_sinks 0 1] < $centre_x)} continue
    set master_name [[[$block findInst $name] getMaster] getName]
    set latency [block_clock_latency $master_name]
    set feed [expr {$latency > 0.0 ? $centre_net : $branch_net}]
    add_clock_tap clock_tap_${side}_$region $name $macro_sinks $feed $latency
    incr region
  }

  # Leave the side's test-mode multiplexers on the macro branch
  foreach sink $others {
    if {($sign < 0) == ([lindex $sink 1] < $centre_x)} {
      [lindex $sink 0] connect $branch_net
    }
  }
}
