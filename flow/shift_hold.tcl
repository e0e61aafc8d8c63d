# Hold repair in scan shift mode
set clock_tree_built 1

# Read the shift constraints as written, with the scan enable and test mode held high
# In shift mode the pixel and output trees take the core clock through their multiplexers, so chains that
# pass between domains see skews that the functional constraints never time.
set constraints_as_written 1
source $::env(FLOW)/open.tcl

# Repair hold at both corners on placed wires
estimate_parasitics -placement
puts [format "Shift mode worst hold slack %.3f ns before repair" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
repair_paths

# Legalize the new delay cells
detailed_placement
check_placement -verbose

# Report shift timing at both corners on placed wires
estimate_parasitics -placement
report_checks -path_delay min -format full_clock_expanded -digits 3
report_tns
puts [format "Shift mode worst setup slack %.3f ns, worst hold slack %.3f ns" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

save_stage 7_shift_hold
