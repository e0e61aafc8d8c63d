# Timing repair on the routed wires
set clock_tree_built 1
source $::env(FLOW)/open.tcl
set block [ord::get_db_block]

# Write a copy of extracted parasitics at a corner's RC, and return its name
# Sign-off scales the extracted capacitance to each corner's RC, by 1.12 at the slow corner and 0.88 at the
# fast one, so each corner here reads a copy with that scale in its unit line.
proc corner_parasitics {spef corner} {
  set scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
  set handle [open $spef]
  set text [read $handle]
  close $handle
  if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" text]} {
    error "$spef has no capacitance unit of 1 pF"
  }
  set copy [file rootname $spef]_$corner.spef
  set handle [open $copy w]
  puts -nonewline $handle $text
  close $handle
  return $copy
}

# Time both corners on the routed wires, extracted in a session of their own
# Extraction edits the routed wires, which the router then cannot read, so it runs apart from routing.
foreach name $corners {
  read_spef -corner $name [corner_parasitics $::env(SPEF) $name]
}
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
puts [format "Routed worst setup slack %.3f ns, worst hold slack %.3f ns before repair" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# Note every cell's place and size and every net's pins, to find the nets that repair touches
source $::env(FLOW)/routed_edit.tcl
source $::env(FLOW)/diodes.tcl
lassign [note_routed_state] before pins_before

# Repair slew and capacitance, then setup and hold, on the extracted wires
# Fill cells are taken out first so that new buffers find room, and the global routes stay open for the
# nets that change.
remove_fillers
global_route -start_incremental

# Balance the core clock's taps again on the routed wires, ahead of the repairs that depend on the clock
# Without a scripted trunk, only the taps of the macros that the clock tree stage hung on the register tree are
# balanced.
if {[info exists clock_trunk] && $clock_trunk} {
  source $::env(FLOW)/clock_taps.tcl
  balance_routed_clock_taps $clock_tap_delay_buffers $clock_sram_lead_ns
} elseif {[info exists macro_clock_delay_buffers]} {
  source $::env(FLOW)/clock_report.tcl
  source $::env(FLOW)/clock_taps.tcl
  balance_routed_macro_taps $macro_clock_delay_buffers $macro_clock_aim_ns
}

# Give the far loads of a shared tie cell a tie of their own
# Placement shares tie cells along each row, so one tie can reach loads at both ends of a row, such as the
# BIST inputs of SRAMs on opposite sides of the die, and their long wire breaks the slew limit. Each load
# farther than the reach from its tie moves to a new tie beside it, shared by up to eight far loads in reach.
if {[info exists tie_reach_um]} {
  set reach [ord::microns_to_dbu $tie_reach_um]
  set ties {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in {sg13g2_tiehi sg13g2_tielo}} {
      lappend ties $inst
    }
  }
  set split 0
  foreach tie $ties {
    set net NULL
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    lassign [$tie getLocation] tie_x tie_y

    # Group the far loads, each group about the first load that opened it
    set groups {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [$iterm getAvgXY] found x y
      if {abs($x - $tie_x) + abs($y - $tie_y) <= $reach} continue
      set placed 0
      for {set i 0} {$i < [llength $groups]} {incr i} {
        lassign [lindex $groups $i] group_x group_y loads
        if {abs($x - $group_x) + abs($y - $group_y) <= $reach && [llength $loads] < 8} {
          lappend loads $iterm
          lset groups $i [list $group_x $group_y $loads]
          set placed 1
          break
        }
      }
      if {!$placed} {
        lappend groups [list $x $y [list $iterm]]
      }
    }

    # Hang each group on a new tie at its first load
    foreach group $groups {
      lassign $group x y loads
      set new_tie [odb::dbInst_create $block [$tie getMaster] tie_split_$split]
      $new_tie setLocation $x $y
      $new_tie setPlacementStatus PLACED
      set new_net [odb::dbNet_create $block tie_split_net_$split]
      foreach iterm [$new_tie getITerms] {
        if {[$iterm isOutputSignal]} {
          $iterm connect $new_net
        }
      }
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $new_net
      }
      incr split
    }
  }
  puts "Gave far tie loads $split new tie cells, reach $tie_reach_um um"
}

# Repair, with the nets held whose fanout misses are antenna diodes alone and the weak buffers barred, where the
# level names them
# In the release 1.2 build, repair_design split place14692 (7 gates, 4 diodes) with an sg13g2_buf_1 that drove
# 243 fF at 1.5 ns of slew, since repair estimates a changed net by wire load models (EST-0027), and the worst
# setup slack fell from -0.475 to -0.741 ns once routed. The ECO rounds hold and bar the same.
set held {}
if {[info exists routed_weak_buffers]} {
  set_dont_use $routed_weak_buffers
  set held [hold_diode_fanout_nets $out/9_route_repair_fanout.rpt]
}
repair_paths -setup_margin [expr {[info exists routed_setup_margin_ns] ? $routed_setup_margin_ns : $setup_margin_ns}]
foreach net $held {
  $net setDoNotTouch 0
}
if {[info exists routed_weak_buffers]} {
  unset_dont_use $routed_weak_buffers
}

# Guard again the block and SRAM pins that repair moved to new nets
if {[llength $hardened_blocks]} {
  add_block_diodes $antenna_cell block route_repair_block_diode 1
}
add_block_diodes $antenna_cell memory route_repair_memory_diode 1
if {$guard_input_ports} {
  add_port_diodes $antenna_cell route_repair_port_diode 1
}

# Legalize, moving only the new and resized cells
legalize_changed_cells $before

# Remove the detailed wires of every net whose pins were added, moved or resized, and route them again
puts "Routing [destroy_touched_wires $before $pins_before] nets again after repair"
route_touched_nets 9_route_repair

save_stage 9_route_repair

# Report timing on the wires extracted again, after the database is saved
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
write_spef $out/9_route_repair.spef
foreach name $corners {
  read_spef -corner $name [corner_parasitics $out/9_route_repair.spef $name]
}
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
puts [format "Routed worst setup slack %.3f ns, worst hold slack %.3f ns after repair" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
