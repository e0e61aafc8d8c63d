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

# Checks
set utilization_range {0.45 0.80}
set macro_names {u_state_lo.u_macro u_state_hi.u_macro}
set macro_orientations {MX R0}
