# Global routing, antenna repair and fill
set clock_tree_built 1
source $::env(FLOW)/open.tcl
set block [ord::get_db_block]
source $::env(FLOW)/diodes.tcl

# Lay the tracks of Metal1 to Metal5 on the cells' grid
# The technology's pitch of each layer serves only its preferred direction, while cell pins lie on the
# 0.48 um sites and the 0.42 um row grid, so both directions get those pitches.
foreach layer_name {Metal1 Metal2 Metal3 Metal4 Metal5} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {$grid ne "NULL"} {
    odb::dbTrackGrid_destroy $grid
  }
  make_tracks $layer_name -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}

# Guard the nets that cross a hardened block's edge
# The block's abstract gives its pins' gate and diffusion areas, so antenna repair below sees these nets as
# well, but it works on the global routes, and detailed routing moves their wires: with these diodes taken out
# of the routed release 1.1 database, 24 of the 188 nets that carry them break the ratio, most on the chip's
# Metal4 wire to a gate that a block output drives.
# Leave a site free on each side of every diode. Placed against the loads' cells, one diode left the detailed
# router with a net that it could not join in its first optimization iteration (DRT-0206, checkConnectivity) at
# 6, 7 and 8 threads and with seeded repairs.
if {[llength $hardened_blocks]} {
  add_block_diodes $antenna_cell block block_diode
  global_connect
  set_placement_padding -masters $antenna_cell -left 1 -right 1
  detailed_placement
  set_placement_padding -masters $antenna_cell -left 0 -right 0
  check_placement -verbose
}

# Split the nets that earlier repair left over the fanout limit, by clusters of their loads
split_fanout_by_place
global_connect
detailed_placement

# Route globally with spare capacity on the lower layers
foreach {layer_name adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer_name $adjustment
}
# The router's own timing weights are left off, since its slack updates take hours at the chip.
global_route -congestion_iterations 50 -critical_nets_percentage 0 \
  -congestion_report_file $out/8_global_route_congestion.rpt -verbose

# Space the long nets of the paths that repair will work on, and route again
# The estimate gives each layer the capacitance of an average neighbourhood, so it reads a long bus wire among
# dense parallel neighbours up to 15% light, and repair then leaves exactly those paths worst after routing. A
# rule of wider spacing keeps a free track on each side of such a net on Metal3 to Metal5, so that its routed
# coupling stays within the estimate. Each spaced net takes two tracks, so only the nets that the first global
# routes read near the repair margin take the rule, the worst first and up to a limit.
if {[info exists spaced_net_length_um]} {
  create_ndr -name long_net_spacing -spacing [list Metal3:Metal5 $spaced_net_spacing_um] \
    -width {Metal1:TopMetal2 *1}
  set spaced_rule [$block findNonDefaultRule long_net_spacing]

  # Find the long nets whose driver is short of the slack
  estimate_parasitics -global_routing
  set candidates {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
    set box [$net getTermBBox]
    if {[ord::dbu_to_microns [expr {[$box dx] + [$box dy]}]] < $spaced_net_length_um} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {$pin ne "NULL"} {
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack] && $slack < $spaced_net_slack_ns} {
          lappend candidates [list $slack $net]
        }
      }
      break
    }
  }

  # Give the worst of them the rule and route every net again
  set spaced [lrange [lsort -real -index 0 $candidates] 0 [expr {$spaced_net_limit - 1}]]
  foreach candidate $spaced {
    [lindex $candidate 1] setNonDefaultRule $spaced_rule
  }
  puts "Spaced [llength $spaced] of [llength $candidates] long nets under $spaced_net_slack_ns ns"
  global_route -congestion_iterations 50 -critical_nets_percentage 0 \
    -congestion_report_file $out/8_global_route_congestion.rpt -verbose
}

# Repair timing at both corners on the global routes, then legalize and route the changed nets again
# The lane's routed runs read up to 0.27 ns less setup slack after extraction than on their global routes,
# so setup is repaired here with 0.3 ns more margin.
set route_setup_margin_ns [expr {$setup_margin_ns + 0.3}]
estimate_parasitics -global_routing
set repair_on_global_routes 1
repair_paths -setup_margin $route_setup_margin_ns -buffer_chains
set repair_on_global_routes 0
global_route -start_incremental

# Guard the SRAM inputs
# The SRAM's own Metal2 wire to an input gate takes up to 41% of the ratio (B_ADDR[7] of the two-port memory),
# and the router's checker leaves that wire out, so a route that it passes can break the ratio in the GDS. The
# diodes go in after the fanout splits and repairs above, which would otherwise leave some of them on the
# driver's side of a new buffer.
add_block_diodes $antenna_cell memory memory_diode

# Guard the gates behind the input ports of a hardened block
# The level that places the block routes the ports' nets on, and that metal charges the gates inside.
if {$guard_input_ports} {
  add_port_diodes $antenna_cell port_diode
}
global_connect
set_placement_padding -masters $antenna_cell -left 1 -right 1
detailed_placement
set_placement_padding -masters $antenna_cell -left 0 -right 0
global_route -end_incremental -congestion_report_file $out/8_global_route_congestion_repair.rpt

# Repair antennas and place fill
# Plain fill cells only, since the kit's decap cells break Metal1 spacing beside some cells.
repair_antennas $antenna_cell -iterations 5 -ratio_margin 10
check_antennas -report_file $out/8_global_route_antenna.rpt
global_connect
check_placement -verbose

# Report timing at both corners on the global routes
estimate_parasitics -global_routing
report_clock_skew
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 3
report_checks -path_delay min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_tns
puts [format "Global route worst setup slack %.3f ns, worst hold slack %.3f ns" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# Fill the free sites
filler_placement $fill_cells
global_connect
check_placement -verbose

save_stage 8_global_route
