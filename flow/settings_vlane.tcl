# Vertical lane settings

# Synthesis
set synth_period_ns 7.407
set sram_masters {RM_IHPSG13_2P_256x32_c2_bm_bist}
set has_pads 0
set hardened_blocks {}
set scan_enable_select {w:scan_en}
set flow_free_ports {scan_en}

# Floorplan
set state_memories {u_state_lo.u_macro u_state_hi.u_macro}
set macro_halo_um 40.0
set logic_utilization 0.62
set pin_layer Metal3
set pin_side right

# Power grid
source $::env(FLOW)/settings_grid.tcl

# Placement
set place_density 0.60
set min_routing_layer Metal2
set max_routing_layer Metal5
set place_pins_after_cells 1
set scan_chain_ports {{scan_in[0] scan_out[0]} {scan_in[1] scan_out[1]}}

# Clock tree
set clock_root_buffer sg13g2_buf_16
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_cluster_size 8
set clock_cluster_diameter_um 50
set clock_buffer_distance_um 100
# Retapped SRAM clock pins aim within this of the flop mean, at placement and again on the routed wires, well
# inside the limit of 0.1 ns, since the flops on each SRAM's own data paths lie a few tens of picoseconds off
# the mean of all flops
set macro_clock_aim_ns 0.03
# Buffers that delay a retapped SRAM's clock on the routed wires
set macro_clock_delay_buffers {sg13g2_buf_4 sg13g2_buf_16}

# No output pad register is clocked early at this level
set early_port_pads {}
set early_port_limit_ns 0.28

# Timing repair after the tree, at the slow and fast corners
set setup_margin_ns 0.05
set hold_margin_ns 0.05
set hold_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
# Slew and capacitance are repaired 10% inside the limits, since routed nets run longer than their estimates
set repair_margin_percent 10

# Routing
# Metal2 and Metal3 carry most cell pins, so they keep more spare capacity for the detailed router.
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_cell sg13g2_antennanp
# Diodes beside the gates that the input ports drive, since the chip's wires to the ports charge them
set guard_input_ports 1
# Layer that takes the lowest layer's guides of a net that diodes leave over the antenna ratio, of the same direction
set antenna_lift_layer Metal4
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Checks
set utilization_range {0.45 0.80}
set macro_names {u_state_lo.u_macro u_state_hi.u_macro}
set macro_orientations {MX R0}
