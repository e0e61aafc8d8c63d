# Chip, functional mode
source /opt/signoff/sdc.tcl

# Clocks
create_clock -name core_clk -period 7.407 [get_ports core_clk]
create_clock -name pix_clk -period 11.111 [get_ports pix_clk]
create_clock -name out_clk -period 10.0 [get_ports out_clk]

# Forwarded output clock, generated on its own pad so that the output bus is timed against it
create_generated_clock -name out_clk_fwd -source [get_ports out_clk] -divide_by 1 [get_ports out_clk_fwd]

set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Mode
# Hold test mode and the scan enable low, so that each domain runs on its own clock through the clock
# multiplexers and the scan flops take their functional data.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Electrical limits
set_max_fanout 8 [current_design]

# Board drivers and loads
# The chip's timing views leave the drivers out, because their arcs would otherwise include them.
if {![info exists ::timing_view]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 10.0 [all_outputs]

# Pixel bus, valid from 3.0 ns before to 1.5 ns after pix_clk at the pads
set pixel_inputs [get_ports {pix_data[*] pix_fval pix_lval pix_cfg}]
set_input_delay -clock pix_clk -max 8.111 $pixel_inputs
set_input_delay -clock pix_clk -min 1.5 $pixel_inputs

# Output bus, within 1.5 ns of out_clk_fwd at the pads
# The data and its forwarded clock leave on the same out_clk edge, so setup is checked on that edge
# (multicycle 0) and hold on it too (multicycle -1), as a window of 1.5 ns either side. The design
# specification, section Output timing check, shows that this is the receiver's check and is tighter than the
# default.
set link_outputs [get_ports {out_data[*] out_valid out_start}]
set_output_delay -clock out_clk_fwd -max -1.5 $link_outputs
set_output_delay -clock out_clk_fwd -min 1.5 $link_outputs
set_multicycle_path 0 -setup -to $link_outputs
set_multicycle_path -1 -hold -to $link_outputs

# Forwarded clock before the tree
# Until the tree is built the forwarded clock is ideal and lacks the delay of its multiplexer, buffer and pad,
# about 4.5 ns into the board load, which the output data also sees. Give it that source latency so that
# placement judges the output bus. Once the tree is built the clock is propagated and this estimate is not set.
if {!([info exists ::clock_tree_built] && $::clock_tree_built)} {
  set_clock_latency -source 4.5 [get_clocks out_clk_fwd]
}

# Scan data into the lanes
# The low pixel pads also feed the lanes' scan inputs, which reach only scan-data pins, unused while the scan
# enable is low. The lanes' timing views keep those pins' setup checks without that condition, and the pixel
# input window already spends 8.1 ns of the core period, so these paths are bounded by one pixel period instead.
set_max_delay 11.111 -ignore_clock_latency -from [get_ports {pix_data[0] pix_data[1] pix_data[2] pix_data[3]}] \
  -to [get_pins {u_core.u_vlane0/scan_in[*] u_core.u_vlane1/scan_in[*]}]

# Interrupt, a sticky level that the host reads through a synchronizer of its own
# No clock of the host relates to the core clock, so irq is bounded from its register instead of from the core
# clock's edge: it reaches its pad within one core period of the register's clock pin, which keeps the wire
# short. Hold stays against the core clock edge.
set_output_delay -clock core_clk -max 0.0 [get_ports irq]
set_output_delay -clock core_clk -min 0.0 [get_ports irq]
set_max_delay 7.407 -ignore_clock_latency -to [get_ports irq]

# Asynchronous inputs
# The reset pad clears each domain's reset synchronizer at once, and out_hold enters the output domain through
# a two-flop synchronizer. Their paths are bounded rather than cut, so that the wire stays short: the reset
# reaches every synchronizer within one core period, and the hold request within half an output period, which
# keeps the stop inside five output cycles.
set_max_delay 7.407 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 5.0 -ignore_clock_latency -from [get_ports out_hold]
set_false_path -hold -from [get_ports out_hold]

# Clock-domain crossings
# Every crossing goes through a two-flop synchronizer, a Gray-coded pointer or a handshake that holds its data.
# Each is bounded by one core period, the shortest of the three, so that a pointer's bits arrive within one
# capture cycle of each other, and has no hold check, since the clocks are asynchronous.
set_max_delay 7.407 -ignore_clock_latency -from [get_clocks pix_clk] -to [get_clocks core_clk]
set_max_delay 7.407 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks pix_clk]
set_max_delay 7.407 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks out_clk]
set_max_delay 7.407 -ignore_clock_latency -from [get_clocks out_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks pix_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks pix_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks out_clk]
set_false_path -hold -from [get_clocks out_clk] -to [get_clocks core_clk]
