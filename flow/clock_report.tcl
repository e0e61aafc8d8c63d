# Clock arrival at flops, SRAM clock pins and hardened blocks

# Return the flop clock pins of one clock with their arrivals at the first corner
proc clock_flop_arrivals {clock_name} {
  set clock [get_clocks $clock_name]
  set arrivals {}
  foreach pin [get_pins -hierarchical */CLK] {
    if {[lsearch -exact [get_property $pin clocks] $clock] < 0} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne ""} {
      lappend arrivals [list $pin $arrival]
    }
  }
  return $arrivals
}

# Return the clock pins of one clock on SRAMs and hardened blocks, BIST clocks aside
proc clock_macro_pins {clock_name} {
  set clock [get_clocks $clock_name]
  set pins {}
  foreach inst [get_cells -hierarchical *] {
    set master [[[ord::get_db_block] findInst [get_full_name $inst]] getMaster]
    if {![$master isBlock]} continue
    foreach pin [get_pins -of_objects $inst] {
      set name [get_property $pin name]
      if {[string match *BIST* $name] || [get_property $pin direction] ne "input"} continue
      if {[lsearch -exact [get_property $pin clocks] $clock] < 0} continue
      lappend pins $pin
    }
  }
  return $pins
}

proc mean_of {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Report the arrival of each clock at its flops, and at SRAM and block clock pins against the flop mean
# Design review R7 holds each SRAM pin at most 0.1 ns ahead of that mean. A block's pin is reported as it
# stands, and its own latency comes on top.
proc report_clock_taps {title} {
  foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set arrivals [lmap entry [clock_flop_arrivals $clock_name] {lindex $entry 1}]
    if {[llength $arrivals] == 0} continue
    set sorted [lsort -real $arrivals]
    set mean [mean_of $arrivals]
    puts [format "Clock taps (%s) %s: %d flops, arrival %.3f to %.3f ns, mean %.3f ns, spread %.3f ns" \
      $title $clock_name [llength $arrivals] [lindex $sorted 0] [lindex $sorted end] $mean \
      [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
    foreach pin [clock_macro_pins $clock_name] {
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival eq ""} continue
      puts [format "  %-40s %.3f ns, %+.3f ns from the flop mean" [get_full_name $pin] $arrival [expr {$arrival - $mean}]]
    }
  }
}
