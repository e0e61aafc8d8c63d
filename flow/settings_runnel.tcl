# Chip settings

# Synthesis
set synth_period_ns 7.407

# Build the chip's adders with Kogge-Stone carry networks
# The horizontal unit's lifting steps chain three 32-bit adders in one cycle, and with Yosys's default
# Brent-Kung networks their placed paths missed the core period by 0.8 ns.
set adder_carry_map kogge-stone
set sram_masters {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
set has_pads 1
set hardened_blocks {vlane}
set scan_enable_select {c:u_pad_scan_en %co:+[p2c] w:* %i}
set flow_free_ports {scan_en}
set kept_cells {u_core.u_out_clock_forward.u_buffer}

# Die
# The core holds the standard cells of both levels and the twelve SRAMs at the planned utilization. Outside it
# lie the ring margin, the pads, the bond pads and the seal ring.
set core_utilization 0.53
# Die side fixed at RTL freeze from the cell area then measured (406,163 um2 of chip cells, 352,247 um2 of
# lane cells and 1,136,683 um2 of SRAMs)
set frozen_die_um 2599.0
set core_margin_um 40.0
set pad_depth_um 180.0
set corner_um 180.0
set pad_sites 23
set pad_width_um 80.0
# The pads stand 130 um inside the die edge, split between the bond pad and the band around it. That band
# holds the kit's seal ring with its 25 um edge box (36.4 um deep), the 25 um that Pad.dR recommends from the
# ring to a bond pad's opening (2.1 um inside its metal), and the bond pad's 8 um exit to its pad, 67.3 um in all.
set bond_pad_um 60.0
set seal_ring_um 70.0

# Pad ring, each side in the order of its sites
# South and north run west to east, east and west run south to north.
set pads_south {
  u_pad_core_clk u_pad_rst_n u_pad_vss_0 u_pad_scan_en u_pad_test_mode u_pad_irq u_pad_vdd_0
  u_pad_out_hold u_pad_out_valid u_pad_out_start u_pad_iovdd_0 u_pad_out_data_0 u_pad_out_data_1
  u_pad_out_data_2 u_pad_iovss_0 u_pad_out_data_3 u_pad_out_data_4 u_pad_out_data_5 u_pad_vss_1
  u_pad_out_data_6 u_pad_out_data_7 u_pad_out_data_8 u_pad_out_data_9
}
set pads_east {
  u_pad_out_data_10 u_pad_out_data_11 u_pad_vdd_1 u_pad_out_data_12 u_pad_out_data_13 u_pad_iovss_1
  u_pad_out_data_14 u_pad_out_data_15 u_pad_out_data_16 u_pad_out_data_17 u_pad_vss_2 u_pad_out_clk
  u_pad_out_clk_fwd u_pad_iovdd_1 u_pad_out_data_18 u_pad_out_data_19 u_pad_out_data_20 u_pad_vdd_2
  u_pad_out_data_21 u_pad_out_data_22 u_pad_iovss_2 u_pad_out_data_23 u_pad_out_data_24
}
set pads_north {
  u_pad_pix_data_14 u_pad_pix_data_15 u_pad_vss_3 u_pad_pix_data_16 u_pad_pix_data_17 u_pad_pix_data_18
  u_pad_iovdd_2 u_pad_pix_data_19 u_pad_pix_data_20 u_pad_pix_data_21 u_pad_vdd_3 u_pad_pix_data_22
  u_pad_pix_data_23 u_pad_iovss_3 u_pad_out_data_31 u_pad_out_data_30 u_pad_out_data_29 u_pad_vss_4
  u_pad_out_data_28 u_pad_out_data_27 u_pad_iovdd_3 u_pad_out_data_26 u_pad_out_data_25
}
set pads_west {
  u_pad_pix_fval u_pad_pix_lval u_pad_vdd_4 u_pad_pix_cfg u_pad_pix_data_0 u_pad_pix_data_1 u_pad_pix_data_2
  u_pad_iovdd_4 u_pad_pix_data_3 u_pad_pix_data_4 u_pad_pix_data_5 u_pad_vss_5 u_pad_pix_data_6
  u_pad_pix_data_7 u_pad_pix_data_8 u_pad_pix_data_9 u_pad_iovss_4 u_pad_pix_data_10 u_pad_pix_clk
  u_pad_vdd_5 u_pad_pix_data_11 u_pad_pix_data_12 u_pad_pix_data_13
}
set pad_corner sg13g2_Corner
set pad_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}

# Macros
# Each SRAM's pins are on its long lower edge in R0. The row buffers sit flush with the north and south core
# edges with their pins toward the logic. A stripe buffer's ping and pong feed one read register through the
# ping-pong multiplexer, so each pair faces each other across a shared channel of seven rows that holds those
# registers.
set macro_halo_um 40.0
set read_channel_rows 7

# Output channel
# Rows beyond the halo of the stripe buffers along the east core edge, and along the north and south edges past
# the outer pairs, which hold the output registers and their clock. The east rows must lie under a VDD and a
# VSS strap of TopMetal1, the only layer that joins their rails to the grid, so they are 57.6 um wide and end
# on lane 1's east edge. The height of the stripe column leaves one row on the north and south edges.
set output_channel_um 57.6
set output_channel_rows 1
set input_buffer u_core.u_ibuf.u_macro
set ll_buffer u_core.u_llbuf.u_macro
set stripe_pairs {
  {u_core.u_sb_hl_ping.u_macro u_core.u_sb_hl_pong.u_macro}
  {u_core.u_sb_lh_ping.u_macro u_core.u_sb_lh_pong.u_macro}
  {u_core.u_sb_hh_ping.u_macro u_core.u_sb_hh_pong.u_macro}
}
set lanes {u_core.u_vlane0 u_core.u_vlane1}

# Power grid
source $::env(FLOW)/settings_grid.tcl

# Placement
set place_density 0.60
# Output pads whose launching registers are placed beside them in the output channel, with the forwarded
# clock's launch cell, and the output clock's multiplexer beside its pad as the root of its tree
set forwarded_bus_pads {u_pad_out_valid u_pad_out_start}
for {set bit 0} {$bit < 32} {incr bit} {
  lappend forwarded_bus_pads u_pad_out_data_$bit
}
set pad_register_pads [concat u_pad_out_clk_fwd u_pad_irq $forwarded_bus_pads]
# Test-mode clock multiplexers, each beside its clock's pad, the output clock's first, and the farthest from its
# pad that the floorplan check allows
set pad_clock_muxes {{u_core.u_out_clock_mux.u_mux u_pad_out_clk} {u_core.u_pix_clock_mux.u_mux u_pad_pix_clk}}
set clock_mux_pad_distance_um 100.0
# Loads of an input pad farther than this from its core pin are driven by a buffer beside the pad
set pad_feed_reach_um 100.0
set pad_feed_buffer sg13g2_buf_4
# Static input repaired with its case analysis lifted, low in functional mode
set static_repair_ports {test_mode}
set min_routing_layer Metal2
set max_routing_layer TopMetal1
set place_pins_after_cells 0

# Fanout limit of the kit's Liberty, which the constraints also set, and the loads that a built tree gives a net
# A tree leaves one load free on each net for a diode, since the timer counts a diode's pin as a load and the
# global route stage puts one beside each lane input.
set fanout_limit 8
set tree_fanout 7

# Reset trees, one for each domain's synchronized reset, built at detailed placement
# Leaves, levels above them and the root beside the synchronizer, in that order.
set reset_tree_nets {u_core.core_reset_n u_core.pix_reset_n u_core.out_reset_n}
set reset_tree_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# Buffer for the nets that repair leaves over the fanout limit, split by clusters of their loads
set fanout_split_buffer sg13g2_buf_4

# Scan chains stitched after global placement, each from its pixel data pad to its test multiplexer
set scan_chain_ports {
  {pix_data[0] u_core.u_scan_mux_0/A1} {pix_data[1] u_core.u_scan_mux_1/A1}
  {pix_data[2] u_core.u_scan_mux_2/A1} {pix_data[3] u_core.u_scan_mux_3/A1}
  {pix_data[4] u_core.u_scan_mux_4/A1} {pix_data[5] u_core.u_scan_mux_5/A1}
  {pix_data[6] u_core.u_scan_mux_6/A1} {pix_data[7] u_core.u_scan_mux_7/A1}
}

# Clock tree
set clock_root_buffer sg13g2_buf_16
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_cluster_size 8
set clock_cluster_diameter_um 50
set clock_buffer_distance_um 150

# Core clock trunk from its pad to the die centre, a spine buffer each side and a tap for each region
# Set clock_trunk to 0 for the tree builder's own tree of every clock.
set clock_trunk 1
set clock_trunk_pad u_pad_core_clk
set clock_trunk_buffer_distance_um 350
set clock_spine_offset_um 200
set clock_spine_split_depth 3
set local_clock_muxes {u_core.u_pix_clock_mux.u_mux u_core.u_out_clock_mux.u_mux}
# Buffers that delay the early taps, with a first estimate of what each adds there at the slow corner
set clock_tap_delay_buffers {sg13g2_buf_4 0.13 sg13g2_buf_16 0.07}
set clock_tap_rounds 12
# SRAM taps are balanced on the routed wires to this lead ahead of the latest register tap
set clock_sram_lead_ns 0.0
# Late derate of the constraints, given to a lane's clock latency from its timing view where taps are balanced
set clock_block_latency_derate 1.05

# Output bus clock, a branch of its own from the output clock's multiplexer along the output channel
# The bus registers and the forwarded clock's launch are split into a power of two of groups of up to this
# many loads, and every wire at one depth of the branch gets the repeaters that its longest wire needs.
set bus_clock_group_size 8
set bus_clock_group_master sg13g2_buf_8
set bus_clock_node_master sg13g2_buf_16
set bus_clock_repeater_um 400.0
# Root of the rest of the output clock's domain, which the tree builder grows
set fifo_clock_root_master sg13g2_buf_16
# Buffers that delay the earlier of the two branches, each adding about 0.1 ns at the slow corner
set output_clock_delay_master sg13g2_buf_2
set output_clock_delay_step_ns 0.1

# Forwarded clock, launched from the bus branch through the cell type of the data's scan multiplexer
set forwarded_clock_cell u_core.u_out_clock_forward.u_buffer
set forwarded_clock_pad u_pad_out_clk_fwd

# Timing repair after the tree, at the slow and fast corners
set setup_margin_ns 0.05
set hold_margin_ns 0.05
# Setup margin of the repairs on routed wires, which give the final slack
# Flat timing on the kit's newer cell Liberty read 0.012 ns below the ECO round's last figure in the release 1.1
# build, so these repairs aim well above the 0.05 ns that flat timing is to keep.
set routed_setup_margin_ns 0.1
# Buffers barred from repair on routed wires, whose estimate of a changed net is a wire load model (EST-0027)
set routed_weak_buffers {sg13g2_buf_1 sg13g2_buf_2}
set hold_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
# Slew and capacitance are repaired 20% inside the limits, since routed nets run longer than their estimates
# and the chip's longest nets detour round the SRAMs
set repair_margin_percent 20
# Setup repair's chains of this many buffers or more, each driving only the next, are taken out after it (it
# strung eight chains of 156 buffers on side paths of the chip after the clock tree)
set buffer_chain_length 4
set forwarded_outputs {out_data[*] out_valid out_start}

# Routing
# Metal2 and Metal3 carry most cell pins, so they keep more spare capacity for the detailed router.
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}
# Long net spacing at global route is off
# Set spaced_net_length_um to space the long nets whose slack on the first global routes is under
# spaced_net_slack_ns, up to spaced_net_limit of them, at spaced_net_spacing_um (0.5 um leaves a free track
# beside the net on both the 0.42 um and the 0.48 um track pitch). From the release 1.1 placement it spaced 126
# nets at 300 um, 0.6 ns and 200. With the reset trees and the repeated clock feeds it picked 159, and the
# incremental route after repair then stopped on congestion (GRT-0116), so it stays off until the pick is bounded
# by the routing it leaves free.
# Global-route estimates per layer, resistance in kohm and capacitance in pF a micron
# Fitted by least squares to the kit's extraction of a routed chip, over the lengths that the global router
# itself gives each layer. Those run longer than the routed wires on Metal2, where the router reaches the pins.
# The capacitance is 5% below the fit, which reads nets under 50 um 1.4 to 1.6 times too high, so that the
# worst setup slack of two routed chips agrees with their extracted wires within 0.03 ns. The technology LEF's
# figures (0.515 ohm and 0.093 fF on Metal2 to Metal5) read setup 0.9 to 1.3 ns better at global route than
# on the extracted wires. Too little wire runs on Metal1 to fit it, so it keeps the LEF's figures less 5%, and
# TopMetal1 keeps the LEF's resistance.
set layer_rc {
  Metal1 0.84e-3 0.6555e-4
  Metal2 0.45e-3 1.2635e-4
  Metal3 0.43e-3 1.463e-4
  Metal4 0.47e-3 1.6055e-4
  Metal5 0.46e-3 1.653e-4
  TopMetal1 0.0128e-3 1.1115e-4
}
set via_rc {Via1 15.5e-3 Via2 15.5e-3 Via3 15.5e-3 Via4 15.5e-3 TopVia1 4.0e-3}
# Capacitance scale of each corner, as sign-off reads the extracted wires
set corner_capacitance_scale {slow 1.12 typ 1.0 fast 0.88}
set antenna_cell sg13g2_antennanp
# The chip's ports join pad cells only
set guard_input_ports 0
# Layer that takes the lowest layer's guides of a net that diodes leave over the antenna ratio, of the same direction
set antenna_lift_layer Metal4
# Loads farther than this from their shared tie cell get a tie of their own after routing
set tie_reach_um 100
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Checks
set utilization_range {0.45 0.75}
set macro_names {
  u_core.u_ibuf.u_macro u_core.u_llbuf.u_macro
  u_core.u_sb_hl_ping.u_macro u_core.u_sb_hl_pong.u_macro u_core.u_sb_lh_ping.u_macro u_core.u_sb_lh_pong.u_macro
  u_core.u_sb_hh_ping.u_macro u_core.u_sb_hh_pong.u_macro u_core.u_vlane0 u_core.u_vlane1
}
set macro_orientations {R0 MX R0 MX R0 MX R0 MX R0 MY}
