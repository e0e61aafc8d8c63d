# Pad signal nets on the core side

# Return the signal pins of a pad cell that face the core, each with its net
proc pad_core_pins {pad} {
  set pins {}
  foreach iterm [$pad getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
    lappend pins $iterm
  }
  return $pins
}

# Return the centre of a pin in database units
proc pad_pin_centre {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

# Return the driver of a net, the pin that drives it
proc pad_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Return the loads of a net farther than a reach from its driver, each as {distance iterm}, farthest first
proc pad_far_loads {net driver reach} {
  lassign [pad_pin_centre $driver] driver_x driver_y
  set far {}
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver || ![$iterm isInputSignal]} continue
    lassign [pad_pin_centre $iterm] x y
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    if {$distance > $reach} {
      lappend far [list $distance $iterm]
    }
  }
  return [lsort -integer -decreasing -index 0 $far]
}

# Return the pads whose core pin is the source of a clock, which the clock tree stage buffers
proc pad_clock_sources {} {
  set names {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend names [get_full_name $source]
    }
  }
  set pads {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isPad]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] in $names} {
          lappend pads $inst
        }
      }
    }
  }
  return $pads
}

# Drive the far loads of each input pad's core net from a buffer beside the pad
# An input pad drives its core pin about as weakly as the smallest buffer. The pixel capture flops sit near
# the pixel clock pad, up to 1.3 mm from the low data pads, and those pads also reach the lanes' scan inputs.
# Placement estimates such a wire inside repair's margin, the routed wire breaks the pad's slew limit, and
# repair on global or extracted routes leaves a pad's net unbuffered. Loads within the reach stay on the pad's
# own net. Clock pads are left to the tree.
proc buffer_pad_feeds {reach_um master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set reach [ord::microns_to_dbu $reach_um]
  set clock_pads [pad_clock_sources]
  set count 0
  foreach pad [$block getInsts] {
    if {![[$pad getMaster] isPad] || $pad in $clock_pads} continue
    foreach iterm [pad_core_pins $pad] {
      if {![$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      set far [pad_far_loads $net $iterm $reach]
      if {![llength $far]} continue

      # Move the far loads to a new net behind a buffer at the core edge beside the pad
      set name pad_feed_[$pad getName]
      set buffer [odb::dbInst_create $block $master $name]
      set feed_net [odb::dbNet_create $block ${name}_net]
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $feed_net
      foreach item $far {
        set load [lindex $item 1]
        $load disconnect
        $load connect $feed_net
      }
      place_beside_pad $buffer [$pad getName]
      puts [format "Buffered %d far loads of %s, the farthest %.0f um from its pad" [llength $far] \
        [$net getName] [ord::dbu_to_microns [lindex $far 0 0]]]
      incr count
    }
  }
  puts "Buffered $count pad nets with loads beyond $reach_um um"
}

# Report every pad's core net: its driver, its wire length estimate and its farthest load
# The estimate is the half perimeter of the net's pins. A pad's input net is driven by the pad, and the net into
# an output pad by the cell that launches it.
proc report_pad_nets {} {
  set block [ord::get_db_block]
  puts [format "%-22s %-5s %-40s %-32s %5s %7s %7s  %s" pad pin net driver loads hpwl_um far_um "farthest load"]
  foreach pad [$block getInsts] {
    if {![[$pad getMaster] isPad]} continue
    foreach iterm [pad_core_pins $pad] {
      set net [$iterm getNet]
      set driver [pad_net_driver $net]
      if {$driver eq "NULL"} continue
      set box [$net getTermBBox]
      set hpwl [expr {[$box dx] + [$box dy]}]
      set loads [llength [lmap load [$net getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]]
      set far [lindex [pad_far_loads $net $driver -1] 0]
      set far_text "none"
      set far_um 0
      if {[llength $far]} {
        lassign $far distance load
        set far_um [ord::dbu_to_microns $distance]
        set far_text "[[$load getInst] getName]/[[$load getMTerm] getName]"
      }
      set driver_text "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
      puts [format "%-22s %-5s %-40s %-32s %5d %7.0f %7.0f  %s" [$pad getName] [[$iterm getMTerm] getName] \
        [$net getName] $driver_text $loads [ord::dbu_to_microns $hpwl] $far_um $far_text]
    }
  }
}
