# Detailed routing
set clock_tree_built 1
source $::env(FLOW)/open.tcl

# Route on the global routes saved with the database
detailed_route -output_drc $out/8_route_drc.rpt \
  -droute_end_iter 64 -verbose 1

# Check the routed antennas and the supply connections
check_antennas -report_file $out/8_route_antenna.rpt
global_connect

save_stage 8_route
