# Lane abstract and timing views
set timing_view 1
set clock_tree_built 1
source $::env(FLOW)/open.tcl

# Read the largest gate and diffusion area that a kit LEF gives each cell pin
# The antenna checker also takes the largest figure of a pin over its layers.
proc cell_antenna_areas {lef_files} {
  set areas [dict create]
  foreach file $lef_files {
    set handle [open $file]
    set master ""
    set pin ""
    foreach line [split [read $handle] "\n"] {
      if {[regexp {^\s*MACRO\s+(\S+)} $line -> master]} {
        set pin ""
      } elseif {$pin eq ""} {
        regexp {^\s*PIN\s+(\S+)} $line -> pin
      } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
        set pin ""
      } elseif {[regexp {^\s*ANTENNA(GATE|DIFF)AREA\s+([0-9.eE+-]+)} $line -> kind value]} {
        set key [list $master $pin $kind]
        if {![dict exists $areas $key] || $value > [dict get $areas $key]} {
          dict set areas $key $value
        }
      }
    }
    close $handle
  }
  return $areas
}

# Sum the gate areas of the cell pins on each lane pin's net
# A pin gets no diffusion area. The lane's driver or diode on a pin's net joins the pin through the lane's own
# metal, which can climb above the pin's layer, so a chip checker that counted it at the pin's layer could
# pass a chip wire that charges the lane's gates or the chip's own below that metal.
proc lane_pin_antennas {areas} {
  set figures [dict create]
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getSigType] in {POWER GROUND} || $net eq "NULL"} continue
    set gate 0.0
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[dict exists $areas [list $master $pin GATE]]} {
        set gate [expr {$gate + [dict get $areas [list $master $pin GATE]]}]
      }
    }
    dict set figures [$bterm getName] $gate
  }
  return $figures
}

# Write the abstract, with the supply straps as pins and the gate areas of the signal pins
# The lane's TopMetal1 holds only its strap pins, so its obstruction on that layer is dropped: the chip's straps
# then run over the pins, and nothing else of the chip's may use the layer there but between the straps.
# The abstract writer gives the pins no antenna figures, so without them the chip's antenna check would see no
# gate behind a lane input.
if {$::env(VIEW) eq "lef"} {
  set areas [cell_antenna_areas [concat [list $stdcell_lef] [lmap name $sram_masters {sram_lef $name}]]]
  set figures [lane_pin_antennas $areas]
  write_abstract_lef -bloat_occupied_layers $out/$level.lef.full
  set in [open $out/$level.lef.full]
  set lines [split [read $in] "\n"]
  close $in
  set kept {}
  set in_obstruction 0
  set skipping 0
  set pin ""
  set gate_pins 0
  foreach line $lines {
    if {[string trim $line] eq "OBS"} {
      set in_obstruction 1
    } elseif {$in_obstruction && [regexp {^\s*LAYER (\S+)} $line -> layer]} {
      set skipping [expr {$layer eq $strap_layer}]
    } elseif {$in_obstruction && [string trim $line] eq "END"} {
      set in_obstruction 0
      set skipping 0
    } elseif {!$in_obstruction && [regexp {^\s*PIN (\S+)} $line -> name]} {
      set pin [string map {\\ ""} $name]
    } elseif {$pin ne "" && [regexp {^(\s*)PORT} $line -> indent]} {

      # Put the pin's gate area ahead of its first port
      if {[dict exists $figures $pin]} {
        set gate [dict get $figures $pin]
        if {$gate > 0} {
          lappend kept "${indent}ANTENNAMODEL OXIDE1 ;" [format "%s  ANTENNAGATEAREA %.4f ;" $indent $gate]
          incr gate_pins
        }
      }
      set pin ""
    }
    if {!$skipping} {
      lappend kept $line
    }
  }
  puts "Gave $gate_pins lane pins a gate area, of [dict size $figures] signal pins"
  set handle [open $out/$level.lef w]
  puts -nonewline $handle [join $kept "\n"]
  close $handle
  file delete $out/$level.lef.full
  puts "Wrote $out/$level.lef"
}

# Write the timing view of this session's corner on the routed and extracted wires
# The clock tree is built, so every arc carries the lane's own clock latency. Sign-off and flat timing scale the
# extracted capacitance to each corner's RC, by 1.12 at the slow corner and 0.88 at the fast one, so the view
# is written from a copy of the lane's parasitics with that scale in its unit line.
if {$::env(VIEW) eq "lib"} {
  set scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
  set handle [open $out/final.spef]
  set text [read $handle]
  close $handle
  if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" text]} {
    error "$out/final.spef has no capacitance unit of 1 pF"
  }
  set handle [open $out/final_$corner.spef w]
  puts -nonewline $handle $text
  close $handle
  read_spef $out/final_$corner.spef
  write_timing_model -library_name ${level}_$corner -cell_name $level $out/${level}_$corner.lib
  puts "Wrote $out/${level}_$corner.lib"
}
