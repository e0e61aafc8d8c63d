# Output bus timing at one corner
# A session with two corners gives the forwarded clock one latency for both, so each corner is timed in a
# session of its own (design review C7), and the stage fails on a negative slack.
set clock_tree_built 1
source $::env(FLOW)/open.tcl
source $::env(FLOW)/clock_report.tcl
source $::env(FLOW)/output_clock.tcl

# Read the stage's extracted wires at this corner's RC, or estimate them from placement
# Sign-off scales the extracted capacitance by 1.12 at the slow corner and by 0.88 at the fast one.
if {[info exists ::env(SPEF)]} {
  set scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
  set handle [open $::env(SPEF)]
  set text [read $handle]
  close $handle
  if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" text]} {
    error "$::env(SPEF) has no capacitance unit of 1 pF"
  }
  set copy $out/[file tail [file rootname $::env(SPEF)]]_bus_$corner.spef
  set handle [open $copy w]
  puts -nonewline $handle $text
  close $handle
  read_spef $copy
  file delete $copy
  set wires "extracted wires"
} else {
  estimate_parasitics -placement
  set wires "placed wires"
}

# Report the worst bit of each check and every bit's arrival
set outputs [get_ports $forwarded_outputs]
report_checks -to $outputs -path_delay max -format full_clock_expanded -fields {slew cap} -digits 3
report_checks -to $outputs -path_delay min -format full_clock_expanded -fields {slew cap} -digits 3
report_output_bus $forwarded_bus_pads $forwarded_clock_pad
report_forwarded_clock_pulse $forwarded_clock_pad [get_property [get_clocks out_clk] period]

# Fail on a negative slack of the bus or between the output clock's branches
set failed 0
foreach delay {max min} check {setup hold} {
  set path [worst_path [find_timing_paths -to $outputs -path_delay $delay]]
  if {![llength $path]} {
    puts "Output bus has no $check path at the $corner corner"
    set failed 1
    continue
  }
  set slack [get_property $path slack]
  puts [format "Output bus at the %s corner on %s, worst %s slack %.3f ns (%s)" $corner $wires $check $slack \
    [get_full_name [get_property $path endpoint]]]
  if {$slack < 0} {
    set failed 1
  }
}
if {[report_output_branch_paths $forwarded_bus_pads] < 0} {
  set failed 1
}
if {$failed} {
  puts "Output bus timing FAILED at the $corner corner"
  exit 1
}
puts "Output bus timing passed at the $corner corner"
