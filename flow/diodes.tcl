# Antenna diodes at hardened blocks and SRAMs

# Place a diode beside each pin that a hardened block or an SRAM exposes to antenna charge
# For a hardened block (kind block) these are its inputs but its clock, and the gates that its outputs drive.
# For an SRAM (kind memory) they are its inputs that no tie cell holds, since a tie cell's net is short and
# joins the tie's diffusion. The diodes are named PREFIX_N. With MISSING set, only the nets that carry no diode
# get them, which restores the guard after a routed repair has moved pins to new nets.
proc add_block_diodes {diode_master kind prefix {missing 0}} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $diode_master]
  set count 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {[string match RM_IHPSG13_* [[$inst getMaster] getName]] != ($kind eq "memory")} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      if {$missing && [net_has_diode $net $diode_master]} continue

      # Take a memory's inputs that no tie cell holds
      if {$kind eq "memory"} {
        if {![$iterm isInputSignal] || [net_is_tied $net]} continue
        set targets [list $iterm]

      # Take a block's inputs but its clock, and the gates that its outputs drive
      } elseif {[[$iterm getMTerm] getName] eq "clk"} {
        continue
      } elseif {[$iterm isInputSignal]} {
        set targets [list $iterm]
      } else {
        set targets {}
        foreach load [$net getITerms] {
          if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
            lappend targets $load
          }
        }
      }

      # Place a diode at each target pin
      foreach target $targets {
        lassign [$target getAvgXY] found x y
        if {!$found} {
          lassign [[$target getInst] getLocation] x y
        }
        set diode [odb::dbInst_create $block $master "${prefix}_$count"]
        $diode setLocation $x $y
        $diode setPlacementStatus PLACED
        [$diode findITerm A] connect $net
        incr count
      }
    }
  }
  puts "Placed $count diodes named ${prefix}_N at $kind pins"
}

# Tell whether a tie cell drives a net
proc net_is_tied {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# Tell whether a diode is on a net
proc net_has_diode {net diode_master} {
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq $diode_master} {
      return 1
    }
  }
  return 0
}

# Place a diode beside each gate that an input port of this level drives, but the clock's
# A port's net has no driver inside the level, and the level that places it adds metal to the net that this
# level's antenna check cannot see, so the gates behind a hardened block's inputs get their diodes inside it.
# With MISSING set, only the port nets that carry no diode get them.
proc add_port_diodes {diode_master prefix {missing 0}} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $diode_master]
  set count 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$net getSigType] ne "SIGNAL"} continue
    if {[$bterm getName] eq "clk" || ($missing && [net_has_diode $net $diode_master])} continue
    foreach load [$net getITerms] {
      if {![$load isInputSignal] || [[[$load getInst] getMaster] getName] eq $diode_master} continue
      lassign [$load getAvgXY] found x y
      if {!$found} {
        lassign [[$load getInst] getLocation] x y
      }
      set diode [odb::dbInst_create $block $master "${prefix}_$count"]
      $diode setLocation $x $y
      $diode setPlacementStatus PLACED
      [$diode findITerm A] connect $net
      incr count
    }
  }
  puts "Placed $count diodes named ${prefix}_N at the gates of input ports"
}

# Count the diodes of a level
proc diode_count {diode_master} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $diode_master} {
      incr count
    }
  }
  return $count
}
