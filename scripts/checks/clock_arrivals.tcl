# Clock arrivals of one level at one corner

# Open the flow's session on the built tree, with the constraints as written
set constraints_as_written 1
set clock_tree_built 1
source $::env(FLOW)/open.tcl

# Read the extracted parasitics where they exist, else estimate them from placement
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set parasitics $::env(SPEF)
} else {
  estimate_parasitics -placement
  set parasitics placement
}

# Write the clock sinks, the clock network above them and the flops on each macro's data paths as a table
set table [open $::env(ARRIVALS) w]
proc emit {args} {
  puts $::table [join $args "\t"]
}
proc ns {value} {
  if {$value eq ""} {
    return nan
  }
  return [format %.4f $value]
}
proc clock_names {pin} {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] == 0} {
    return -
  }
  return [join [lsort [lmap clock $clocks {get_full_name $clock}]] ,]
}
emit meta $level $corner $::env(INPUT_DB) $parasitics
set core_clock core_clk

# List every flop clock pin and every clock pin of a macro
# A lane's timing view has setup arcs, so the timer counts the lane among the registers; it is listed as a macro.
set register_pins {}
set is_register_pin [dict create]
foreach pin [all_registers -clock_pins] {
  if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} continue
  lappend register_pins $pin
  dict set is_register_pin [get_full_name $pin] 1
  emit sink [get_full_name $pin] flop [clock_names $pin] [ns [get_property $pin arrival_max_rise]] \
    [ns [get_property $pin arrival_min_rise]]
}
set macro_clock_pins {}
foreach cell [get_cells *] {
  set master [[sta::sta_to_db_inst $cell] getMaster]
  if {![$master isBlock]} continue
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin direction] ne "input" || [llength [get_property $pin clocks]] == 0} continue
    if {[string match *BIST* [get_property $pin name]]} continue
    emit sink [get_full_name $pin] [$master getName] [clock_names $pin] [ns [get_property $pin arrival_max_rise]] \
      [ns [get_property $pin arrival_min_rise]]
    lappend macro_clock_pins $pin
  }
}
puts "Listed [llength $register_pins] register clock pins and [llength $macro_clock_pins] macro clock pins"

# Walk from each sink up its clock network to the port
# A cell with several clock inputs (a clock multiplexer) is followed through its latest input of the same clock.
set parent [dict create]
set net_drivers [dict create]
proc driver_of {pin} {
  set net [get_nets -of_objects $pin]
  if {[llength $net] == 0} {
    return {}
  }
  set net_name [get_full_name $net]
  if {![dict exists $::net_drivers $net_name]} {
    dict set ::net_drivers $net_name [find_driver $net]
  }
  return [dict get $::net_drivers $net_name]
}
proc find_driver {net} {
  set drivers [get_pins -of_objects $net -filter "direction == output"]
  if {[llength $drivers]} {
    return [list pin [lindex $drivers 0]]
  }
  set ports [get_ports -of_objects $net -filter "direction == input"]
  if {[llength $ports]} {
    return [list port [lindex $ports 0]]
  }
  return {}
}
proc arrivals {pin} {
  return [list [ns [get_property $pin arrival_max_rise]] [ns [get_property $pin arrival_min_rise]]]
}
proc walk_up {pin clock} {
  set name [get_full_name $pin]
  if {[dict exists $::parent $name]} return
  lassign [driver_of $pin] kind driver
  if {$driver eq ""} {
    dict set ::parent $name -
    emit parent $name - {*}[arrivals $pin]
    return
  }
  set driver_name [get_full_name $driver]
  dict set ::parent $name $driver_name
  emit parent $name $driver_name {*}[arrivals $pin]
  if {[dict exists $::parent $driver_name]} return
  if {$kind eq "port"} {
    dict set ::parent $driver_name -
    emit parent $driver_name - {*}[arrivals [sta::get_port_pin_error port $driver]]
    return
  }
  set cell [get_cells -of_objects $driver]
  set best {}
  set best_arrival -1e9
  foreach input [get_pins -of_objects $cell -filter "direction == input"] {
    set arrival [get_property $input arrival_max_rise]
    if {$arrival eq "" || [lsearch -exact [split [clock_names $input] ,] $clock] < 0} continue
    if {$arrival > $best_arrival} {
      set best $input
      set best_arrival $arrival
    }
  }
  emit driver $driver_name [get_property $cell ref_name] \
    [llength [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == input"]]
  if {$best eq ""} {
    dict set ::parent $driver_name -
    emit parent $driver_name - {*}[arrivals $driver]
    return
  }
  dict set ::parent $driver_name [get_full_name $best]
  emit parent $driver_name [get_full_name $best] {*}[arrivals $driver]
  walk_up $best $clock
}
foreach pin [concat $register_pins $macro_clock_pins] {
  set clocks [split [clock_names $pin] ,]
  if {$clocks eq "-"} continue
  set clock [expr {$core_clock in $clocks ? $core_clock : [lindex $clocks 0]}]
  walk_up $pin $clock
}
puts "Walked [dict size $parent] pins of the clock networks"

# List the flops on the data paths of each macro port, by the port letter of the pin names
foreach clock_pin $macro_clock_pins {
  if {[get_property $clock_pin name] ni {A_CLK B_CLK}} continue
  set cell [get_cells -of_objects $clock_pin]
  set port [string index [get_property $clock_pin name] 0]
  set inputs {}
  foreach pin [get_pins -of_objects $cell -filter "direction == input && name =~ ${port}_*"] {
    set name [get_property $pin name]
    if {![string match *CLK $name] && ![string match *BIST* $name]} {
      lappend inputs $pin
    }
  }
  set outputs [get_pins -of_objects $cell -filter "direction == output && name =~ ${port}_DOUT*"]
  set count 0
  if {[llength $inputs]} {
    foreach start [get_fanin -to $inputs -startpoints_only -flat] {
      if {[dict exists $is_register_pin [get_full_name $start]]} {
        emit neighbour [get_full_name $clock_pin] [get_full_name $start] in
        incr count
      }
    }
  }
  if {[llength $outputs]} {
    foreach end_cell [get_fanout -from $outputs -endpoints_only -flat -only_cells] {
      foreach pin [get_pins -of_objects $end_cell] {
        if {[dict exists $is_register_pin [get_full_name $pin]]} {
          emit neighbour [get_full_name $clock_pin] [get_full_name $pin] out
          incr count
        }
      }
    }
  }
  puts "[get_full_name $clock_pin]: $count flops on its data paths"
}

emit end
close $table
puts "Wrote $::env(ARRIVALS)"
