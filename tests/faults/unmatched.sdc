# Vertical lane, functional mode
source /opt/signoff/sdc.tcl

# Core clock
create_clock -name core_clk -period 7.407 [get_ports clk]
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
# Hold the scan enable low, so that only the functional data inputs of the scan flops are timed.
set_case_analysis 0 [get_ports scan_en]

# Electrical limits
set_max_fanout 8 [current_design]

# Drivers and loads
# The lane's timing views leave the drivers out, because their arcs would otherwise include them.
if {![info exists ::timing_view]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.05 [all_outputs]

# Port budgets
# Every lane port is a register on both sides. In the chip's placed floorplan the farthest chip register from a
# lane pin is 0.91 mm away (lane 1's coefficients to the assembler), and one sample register drives the pins of
# both lanes over up to 1.2 mm. At the slow corner with 5% derate that side takes 0.45 ns clock to output,
# 0.8 ns of buffered wire, 0.15 ns of setup and up to 0.4 ns of skew, 1.8 ns in all. The chip keeps 4.0 ns of
# the 7.187 ns (period less setup uncertainty), which leaves the lane 3.19 ns between its pin and its edge
# register. For hold, a chip register may be clocked up to 0.2 ns from the lane's mean and launches no sooner
# than 0.1 ns after its clock, and a chip register holds its data for 0.05 ns.
set outside [at_mean_arrival core_clk]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 4.0 $inputs
set_input_delay {*}$outside -min -0.1 $inputs
set_output_delay {*}$outside -max 4.0 [all_outputs]
set_output_delay {*}$outside -min -0.25 [all_outputs]

# Constraint on a port that does not exist
set_false_path -from [get_ports nothing_here]
