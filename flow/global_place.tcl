# Global placement
source $::env(FLOW)/open.tcl

# Place the cells, then the pins toward them, then the cells again
if {$place_pins_after_cells} {
  global_placement -skip_io -density $place_density
  source $::env(FLOW)/pins_$level.tcl
}
global_placement -density $place_density -timing_driven -routability_driven

# Move the output registers to their pads
source $::env(FLOW)/pad_registers.tcl
if {[info exists pad_register_pads]} {
  place_pad_registers $pad_register_pads
}

# Share each tie cell among up to eight neighbouring loads, the fanout limit
source $::env(FLOW)/ties.tcl
merge_tie_cells {sg13g2_tiehi sg13g2_tielo} 8

# Stitch the scan chains by location
# These edits reach the timer only in a fresh session, so repair waits for the next stage.
source $::env(FLOW)/scan_stitch.tcl
if {[llength $scan_chain_ports]} {
  stitch_scan_chains $scan_chain_ports $scan_flop_cell sg13g2_buf_1
}

# Clear the output bus's and forwarded clock's paths to their pads, once the ties and chains are joined
if {[info exists forwarded_clock_pad]} {
  keep_pad_paths [concat $forwarded_bus_pads $forwarded_clock_pad]
}

# Join the supply pins of the cells added in this stage
global_connect

save_stage 5_global_place
