# Vertical lane, scan shift mode
source /opt/signoff/sdc.tcl

# Core clock at the tester's shift rate
create_clock -name core_clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.22 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Mode
# Hold the scan enable high, so that the chains are timed from flop to flop.
set_case_analysis 1 [get_ports scan_en]

# Electrical limits
set_max_fanout 8 [current_design]

# Drivers and loads
if {![info exists ::timing_view]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.05 [all_outputs]

# Port budgets
# The lane keeps its functional budgets, which are far inside the shift period.
set outside [at_mean_arrival core_clk]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 4.0 $inputs
set_input_delay {*}$outside -min -0.1 $inputs
set_output_delay {*}$outside -max 4.0 [all_outputs]
set_output_delay {*}$outside -min -0.25 [all_outputs]
