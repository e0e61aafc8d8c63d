# Output clock branches and forwarded clock
source $::env(FLOW)/pad_registers.tcl

# Place a clock buffer centred on a point, driven from a net, and return its output net
proc add_output_clock_buffer {name master_name x y input_net} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation [expr {round($x) - [$master getWidth] / 2}] [expr {round($y) - [$master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input_net
  set output_net [odb::dbNet_create $block ${name}_net]
  $output_net setSigType CLOCK
  [$buffer findITerm X] connect $output_net
  return $output_net
}

# Return the registers that launch the listed pads
proc bus_registers {pad_names} {
  set registers {}
  foreach pad_name $pad_names {
    lappend registers [lindex [pad_launch_cells $pad_name] end]
  }
  return $registers
}

# Return the latest arrival of either edge at a pin
proc pin_arrival {pin_name} {
  set pin [get_pins $pin_name]
  return [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
}

# Output channel as a line
# The bus registers stand in the channel along the south, east and north core edges. A point of the channel is
# named by its distance s along that line from the west end of the south part, so that the wire between two
# points on adjacent edges is their difference in s, as a Manhattan route round the corner.
proc channel_side {x y} {
  set core [[ord::get_db_block] getCoreArea]
  set distances [list [list south [expr {$y - [$core yMin]}]] [list east [expr {[$core xMax] - $x}]] \
    [list north [expr {[$core yMax] - $y}]]]
  return [lindex [lsort -integer -index 1 $distances] 0 0]
}

proc channel_position {x y} {
  lassign $::bus_channel east_x south_y north_y
  switch [channel_side $x $y] {
    south {return $x}
    east {return [expr {$east_x + $y - $south_y}]}
    north {return [expr {$east_x + $north_y - $south_y + $east_x - $x}]}
  }
}

proc channel_point {s} {
  lassign $::bus_channel east_x south_y north_y
  if {$s <= $east_x} {
    return [list $s $south_y]
  }
  if {$s <= $east_x + $north_y - $south_y} {
    return [list $east_x [expr {$south_y + $s - $east_x}]]
  }
  return [list [expr {$east_x - ($s - $east_x - $north_y + $south_y)}] $north_y]
}

# Pair neighbouring nodes into a binary tree, each parent midway between its children along the channel
# A node is {s loads} for a group or {s left right} for a parent.
proc pair_bus_nodes {nodes} {
  if {[llength $nodes] == 1} {
    return [lindex $nodes 0]
  }
  set parents {}
  foreach {left right} $nodes {
    lappend parents [list [expr {([lindex $left 0] + [lindex $right 0]) / 2.0}] $left $right]
  }
  return [pair_bus_nodes $parents]
}

# Note the longest wire from a parent to a child at each depth of the tree
proc bus_tree_spans {node depth} {
  if {[llength $node] == 2} return
  foreach child [lrange $node 1 2] {
    set span [expr {abs([lindex $child 0] - [lindex $node 0])}]
    if {![dict exists $::bus_tree_span $depth] || [dict get $::bus_tree_span $depth] < $span} {
      dict set ::bus_tree_span $depth $span
    }
    bus_tree_spans $child [expr {$depth + 1}]
  }
}

# Lay a node of the tree and its repeaters from its parent, then its children
# Every wire at one depth gets the repeaters that the longest wire at that depth needs, so that every load
# passes the same cells.
proc lay_bus_node {node from_s input_net name depth} {
  set s [lindex $node 0]
  set repeaters [dict get $::bus_tree_repeaters $depth]
  for {set index 1} {$index <= $repeaters} {incr index} {
    lassign [channel_point [expr {$from_s + ($s - $from_s) * $index / ($repeaters + 1.0)}]] x y
    set input_net [add_output_clock_buffer ${name}_repeater_$index $::bus_clock_node_master $x $y $input_net]
  }
  lassign [channel_point $s] x y
  if {[llength $node] == 2} {
    set net [add_output_clock_buffer $name $::bus_clock_group_master $x $y $input_net]
    foreach pins [lindex $node 1] {
      foreach iterm $pins {
        $iterm disconnect
        $iterm connect $net
      }
    }
    return
  }
  set net [add_output_clock_buffer $name $::bus_clock_node_master $x $y $input_net]
  lay_bus_node [lindex $node 1] $s $net ${name}_0 [expr {$depth + 1}]
  lay_bus_node [lindex $node 2] $s $net ${name}_1 [expr {$depth + 1}]
}

# Give the bus registers and the forwarded clock's launch a branch of their own from the output clock's multiplexer
# The tree builder's tree shared only its root buffer between the data and the forwarded clock, and its leaves
# stood where the stripe buffers left room, so the bus registers' clocks spread over 0.6 ns (design review C2
# and C5). This branch runs along the output channel as a balanced binary tree whose groups of neighbouring
# loads, the launch among them, hang at one depth behind the same cells. The rest of the domain gets a root
# buffer of its own at the multiplexer, and its net is returned for the tree builder.
proc build_output_clock_branches {mux_name pad_names launch_name} {
  set block [ord::get_db_block]
  set mux [$block findInst $mux_name]
  set root_net [[$mux findITerm X] getNet]
  lassign [[$mux findITerm X] getAvgXY] found mux_x mux_y

  # Gather each bus register's clock pin, and the launch's pins on the output clock
  set loads {}
  foreach register [bus_registers $pad_names] {
    set pin [$register findITerm CLK]
    lassign [$pin getAvgXY] found x y
    lappend loads [list $x $y [list $pin]]
  }
  set launch_prefix [string range $launch_name 0 [string last . $launch_name]]
  set launch_pins [lmap iterm [$root_net getITerms] {
    expr {[string match $launch_prefix* [[$iterm getInst] getName]] && [$iterm isInputSignal] ? $iterm : [continue]}
  }]
  if {![llength $launch_pins]} {
    error "No cell of ${launch_prefix}* takes its input from [$root_net getName]"
  }
  lassign [[lindex $launch_pins 0] getAvgXY] found x y
  lappend loads [list $x $y $launch_pins]

  # Lay the channel's line through the loads of each side
  set sides [dict create south {} east {} north {}]
  foreach load $loads {
    lassign $load x y
    dict lappend sides [channel_side $x $y] [expr {[channel_side $x $y] eq "east" ? $x : $y}]
  }
  set ::bus_channel [lmap side {east south north} {
    set values [dict get $sides $side]
    expr {[llength $values] ? [tcl::mathop::+ {*}$values] / double([llength $values]) : 0}
  }]

  # Split the loads along the channel into a power of two of groups
  set loads [lsort -real -index 0 [lmap load $loads {list [channel_position {*}[lrange $load 0 1]] $load}]]
  set count [llength $loads]
  set groups 1
  while {$groups * $::bus_clock_group_size < $count} {
    set groups [expr {$groups * 2}]
  }
  set nodes {}
  for {set index 0} {$index < $groups} {incr index} {
    set members [lrange $loads [expr {$index * $count / $groups}] [expr {($index + 1) * $count / $groups - 1}]]
    set s [expr {([lindex $members 0 0] + [lindex $members end 0]) / 2.0}]
    lappend nodes [list $s [lmap member $members {lindex $member 1 end}]]
  }
  set tree [pair_bus_nodes $nodes]

  # Give every depth the repeaters of its longest wire
  set ::bus_tree_span [dict create 0 [expr {abs($mux_x - [lindex [channel_point [lindex $tree 0]] 0]) \
    + abs($mux_y - [lindex [channel_point [lindex $tree 0]] 1])}]]
  bus_tree_spans $tree 1
  set spacing [ord::microns_to_dbu $::bus_clock_repeater_um]
  set ::bus_tree_repeaters [dict map {depth span} $::bus_tree_span {
    expr {max(0, int(ceil($span / double($spacing))) - 1)}
  }]

  # Lay the bus branch from a root buffer at the multiplexer
  set bus_net [add_output_clock_buffer output_clock_bus_root $::bus_clock_node_master $mux_x $mux_y $root_net]
  lay_bus_node $tree [channel_position $mux_x $mux_y] $bus_net output_clock_bus 0
  puts [format "Laid the output bus clock: %d loads in %d groups, %s repeaters at depths %s" $count $groups \
    [join [dict values $::bus_tree_repeaters] /] [join [dict keys $::bus_tree_repeaters] /]]

  # Hang the rest of the domain on a root buffer of its own
  set fifo_net [add_output_clock_buffer output_clock_fifo_root $::fifo_clock_root_master $mux_x $mux_y $root_net]
  set moved 0
  foreach iterm [$root_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[[$iterm getInst] getName] in {output_clock_bus_root output_clock_fifo_root}} continue
    $iterm disconnect
    $iterm connect $fifo_net
    incr moved
  }
  puts "Moved $moved other loads of [$root_net getName] to [$fifo_net getName] for the tree builder"

  # Fix both root buffers on legal sites beside the multiplexer
  # The tree builder moves the driver of a net that it is given toward the middle of its sinks, and took an
  # unfixed root buffer about 900 um from the multiplexer in a trial.
  detailed_placement
  foreach name {output_clock_bus_root output_clock_fifo_root} {
    [$block findInst $name] setPlacementStatus FIRM
  }
  return [$fifo_net getName]
}

# Put a buffer in front of a clock input, beside its cell
proc delay_clock_input {input master name} {
  set block [ord::get_db_block]
  set net [$input getNet]
  set delay_net [odb::dbNet_create $block ${name}_net]
  $delay_net setSigType CLOCK
  set delay [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $delay setLocation {*}[[$input getInst] getLocation]
  $delay setPlacementStatus PLACED
  $input disconnect
  [$delay findITerm A] connect $net
  [$delay findITerm X] connect $delay_net
  $input connect $delay_net
}

# Return the output clock's registers on the other branch
proc bus_partner_registers {pad_names} {
  set bus [lmap register [bus_registers $pad_names] {$register getName}]
  set partners {}
  foreach entry [clock_flop_arrivals out_clk] {
    set cell [get_full_name [get_cells -of_objects [lindex $entry 0]]]
    if {$cell ni $bus} {
      lappend partners $cell
    }
  }
  return $partners
}

# Delay the earlier of the two output clock branches to the other's mean arrival
# The bus branch's root is shared by the data and the forwarded clock, so its delay spends nothing of the
# bus's window. The other branch is balanced only to the bus registers, with which its registers exchange
# data, since the crossings from the core clock ignore the clock's latency (design review C6).
proc balance_output_clock_branches {pad_names master step_ns} {
  set block [ord::get_db_block]
  set partners [lmap name [bus_partner_registers $pad_names] {get_pins $name/CLK}]
  set added 0
  while {1} {
    estimate_parasitics -placement
    set bus [mean_of [lmap register [bus_registers $pad_names] {
      get_property [get_pins [$register getName]/CLK] arrival_max_rise
    }]]
    set other [mean_of [lmap pin $partners {get_property $pin arrival_max_rise}]]
    puts [format "Output clock branches: bus registers at %.3f ns, the other %d registers at %.3f ns" \
      $bus [llength $partners] $other]
    if {abs($bus - $other) <= $step_ns / 2.0 || $added >= 20} break
    set root [expr {$bus < $other ? "output_clock_bus_root" : "output_clock_fifo_root"}]
    delay_clock_input [[$block findInst $root] findITerm A] $master output_clock_branch_delay_$added
    incr added
  }
  puts "Added $added buffers to balance the output clock's branches"
}

# Report each bus register's clock and pad arrivals against the forwarded clock's
proc report_output_bus {pad_names clock_pad} {
  set clock [get_property [get_pins $clock_pad/c2p] arrival_max_rise]
  puts [format "Forwarded clock at %s: %.3f ns" $clock_pad $clock]
  foreach pad_name $pad_names {
    set register [lindex [pad_launch_cells $pad_name] end]
    puts [format "  %-20s %-12s clock %.3f ns, pad input %.3f ns, %+.3f ns from the forwarded clock" $pad_name \
      [$register getName] [get_property [get_pins [$register getName]/CLK] arrival_max_rise] [pin_arrival $pad_name/c2p] \
      [expr {[pin_arrival $pad_name/c2p] - $clock}]]
  }
}

# Report the forwarded clock's high and low times at its pad, from the output clock's waveform at its pin
# The port itself has no arrival in OpenSTA, so the pad cell's arcs into the board load are added to the
# arrivals at its input. Late arrivals are taken with late delays and early with early.
proc report_forwarded_clock_pulse {clock_pad period} {
  set input [get_pins $clock_pad/c2p]
  set edge [get_timing_edges -from $input -to [get_pins $clock_pad/pad]]
  foreach delay {max min} {
    set rise [expr {[get_property $input arrival_${delay}_rise] + [get_property $edge delay_${delay}_rise]}]
    set fall [expr {[get_property $input arrival_${delay}_fall] + [get_property $edge delay_${delay}_fall]}]
    set high [expr {$fall - $rise}]
    puts [format "Forwarded clock at the pad (%s): rises at %.3f ns, falls at %.3f ns, high %.3f ns, low %.3f ns" \
      [dict get {max late min early} $delay] $rise $fall $high [expr {$period - $high}]]
  }
}

# Return the path of least slack among those found, or nothing
proc worst_path {paths} {
  set worst {}
  foreach path $paths {
    if {![llength $worst] || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  return $worst
}

# Report the worst setup and hold between the bus registers and the rest of the output clock's domain, and
# return the worst of them
proc report_output_branch_paths {pad_names} {
  set bus [get_cells [lmap register [bus_registers $pad_names] {$register getName}]]
  set partners [get_cells [bus_partner_registers $pad_names]]
  set worst 1e9
  foreach {from to label} [list $partners $bus "into the bus registers" $bus $partners "out of the bus registers"] {
    foreach delay {max min} check {setup hold} {
      set path [worst_path [find_timing_paths -from $from -to $to -path_delay $delay]]
      if {![llength $path]} {
        puts "Output clock branches, $check $label: no path"
        continue
      }
      set slack [get_property $path slack]
      set worst [expr {min($worst, $slack)}]
      puts [format "Output clock branches, %s %s: %.3f ns from %s" $check $label $slack \
        [get_full_name [get_property $path startpoint]]]
    }
  }
  return $worst
}
