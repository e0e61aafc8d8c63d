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
