# Clock tree and timing repair
source $::env(FLOW)/open.tcl
source $::env(FLOW)/clock_report.tcl
source $::env(FLOW)/clock_taps.tcl

# Fix the clocks' multiplexers beside their pads, and give the output bus its own clock branch
# The bus registers and the forwarded clock's launch hang on a scripted branch from the output clock's
# multiplexer, and the rest of that domain on a net of its own that the tree builder is given.
if {[info exists forwarded_clock_cell]} {
  source $::env(FLOW)/output_clock.tcl
  fix_clock_muxes $pad_clock_muxes
  keep_pad_paths [concat $forwarded_bus_pads $forwarded_clock_pad]
  set output_clock_mux [lindex $pad_clock_muxes 0 0]
  set output_fifo_net [build_output_clock_branches $output_clock_mux $forwarded_bus_pads $forwarded_clock_cell]
}

# Build the trees of every clock
# The kit's fanout limit of 8 holds on clock nets too, so leaves are clustered at 8 sinks at most, and the
# root wire gets a buffer at every set distance across the die.
set tree_options [list -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter_um \
  -distance_between_buffers $clock_buffer_distance_um -apply_ndr none]
if {[info exists clock_trunk] && $clock_trunk} {

  # Lay the core clock's trunk, spine and taps
  source $::env(FLOW)/clock_trunk.tcl

  # Grow leaves under the flop taps and the local trees of the pixel and output clocks
  # The tree builder buffers every net it is given again, so it gets only these nets, the local ones at
  # their test-mode multiplexers. Given nets, it cannot trace their clocks' latencies and warns for every
  # sink, so that warning is held back here.
  set local_nets {}
  foreach mux $local_clock_muxes {
    set net [[[[ord::get_db_block] findInst $mux] findITerm X] getNet]
    lappend local_nets [expr {[info exists output_clock_mux] && $mux eq $output_clock_mux ? $output_fifo_net \
      : [$net getName]}]
  }
  suppress_message CTS 179
  clock_tree_synthesis {*}$tree_options -clk_nets [concat $tap_nets $local_nets]
  unsuppress_message CTS 179

  # Bring far tree buffers to their loads, split what drives too many loads, repeat the long feeds,
  # legalize, and delay the early taps
  # The tree builder moves each tap buffer to the middle of its sinks, which can fall on a macro, so the
  # taps are measured only once they stand on legal sites.
  move_clock_tree_to_loads $clock_buffer_distance_um
  split_clock_nets $clock_cluster_size
  repeat_clock_feeds $clock_trunk_buffer_distance_um
  detailed_placement
  report_clock_leaf_reach
  set_propagated_clock [all_clocks]
  balance_clock_taps $clock_tap_delay_buffers $clock_tap_rounds
} else {
  clock_tree_synthesis {*}$tree_options
}
set_propagated_clock [all_clocks]

# Buffer long wires between the clock pins and the tree builder's roots
# A scripted trunk is buffered by its own script, and this repair strings slow buffers along it: on the chip
# it took the flop mean from 3.1 to 5.0 ns and the spread to 1.6 ns. It runs before the macro taps are judged,
# because it delays the register tree's root more than the macros' (on the lane by 0.33 and 0.17 ns), which
# left the lane's SRAMs 0.23 ns early when it ran after them.
if {!([info exists clock_trunk] && $clock_trunk)} {
  set clock_max_wire_um 200
  estimate_parasitics -placement
  repair_clock_nets -max_wire_length $clock_max_wire_um
  global_connect
  detailed_placement
  check_placement -verbose
}
estimate_parasitics -placement
report_clock_taps "built tree"

# Hang macro clock pins that miss the flop mean by over 0.1 ns on the register tree (design review R7)
# A buffer adds about 0.13 ns at the slow corner and its wire about 0.25 ns a millimetre. A level may ask for
# each retapped pin to come nearer the mean than the limit, to leave room for the routed wires.
set macro_clock_aim [expr {[info exists macro_clock_aim_ns] ? $macro_clock_aim_ns : 0.1}]
tap_macro_clocks 0.1 $clock_root_buffer 0.13 0.25 4 $macro_clock_aim

# Split any clock net that still drives more than the fanout limit
estimate_parasitics -placement
repair_clock_nets
global_connect
detailed_placement
report_clock_taps "macros tapped"

# Balance the output clock's branches, and report the bus
if {[info exists forwarded_clock_cell]} {
  balance_output_clock_branches $forwarded_bus_pads $output_clock_delay_master $output_clock_delay_step_ns
  report_output_bus $forwarded_bus_pads $forwarded_clock_pad
}
estimate_parasitics -placement

# Read the constraints again on the built tree
# Port budgets count from the mean clock arrival at the registers, which only the built tree gives.
# Latencies that stand in for an unbuilt tree are cleared first, since a second reading keeps them.
foreach clock [all_clocks] {
  unset_clock_latency -source $clock
  unset_clock_latency $clock
}
set clock_tree_built 1
read_sdc $::env(SDC)
apply_flow_constraints

# Repair slew, capacitance, fanout and setup, then hold, on placed wires at both corners
# Setup repair's cells are legalized before hold is repaired.
estimate_parasitics -placement
repair_paths -setup_margin $setup_margin_ns -buffer_chains -legalize

# Legalize the tree and the repair cells
detailed_placement
optimize_mirroring
check_placement -verbose

# Report the clocks and the timing at both corners on placed wires
estimate_parasitics -placement
report_clock_taps "after repair"
if {[info exists forwarded_clock_cell]} {
  report_output_bus $forwarded_bus_pads $forwarded_clock_pad
  report_output_branch_paths $forwarded_bus_pads
}
report_clock_skew
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 3
report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_tns
puts [format "Clock tree worst setup slack %.3f ns, worst hold slack %.3f ns" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

save_stage 7_cts
