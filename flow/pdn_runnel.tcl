# Chip power grid
source $::env(FLOW)/open.tcl

# Connect every supply pin: cells, SRAMs, lanes and pads
add_global_connection -net VDD -power -pin_pattern {^VDD$}
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VDD -pin_pattern {^vdd$}
add_global_connection -net VSS -ground -pin_pattern {^VSS$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
add_global_connection -net VSS -pin_pattern {^vss$}
add_global_connection -net IOVDD -power -pin_pattern {^iovdd$}
add_global_connection -net IOVSS -ground -pin_pattern {^iovss$}

# Move the pads' supply pins off the nets that joined them by abutment
# The pad ring's rails are the chip's own supplies, so each pad's vdd and vss pins belong on VDD and VSS, and
# the feeds would otherwise short two nets.
global_connect -force
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} || [$net getName] in {VDD VSS IOVDD IOVSS}} continue
  if {[llength [$net getITerms]] || [llength [$net getBTerms]] || [llength [$net getSWires]]} continue
  puts "Removed the empty pad ring net [$net getName]"
  odb::dbNet_destroy $net
}
set_voltage_domain -power VDD -ground VSS

# TopMetal2 core ring, VSS inside VDD
define_pdn_grid -name core
add_pdn_ring -grid core -layers {TopMetal2 TopMetal2} -widths $ring_width_um -spacings $ring_spacing_um \
  -core_offsets $ring_spacing_um -starts_with GROUND

# Metal1 rails, TopMetal1 vertical straps and Metal5 horizontal straps
# The TopMetal1 straps share the lanes' pitch and offset, so that they run over the lanes' strap pins. Each
# Metal5 strap lies on a rail of its own net and is joined to it, which pdngen needs to close the channels
# between the macros.
set strap_spacing [expr {$strap_pitch_um / 2.0 - $strap_width_um}]
set logic_spacing [expr {$logic_strap_pair_um - $logic_strap_width_um}]
add_pdn_stripe -grid core -layer Metal1 -width $rail_width_um -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width_um -pitch $strap_pitch_um -spacing $strap_spacing \
  -offset $top_strap_offset_um -starts_with POWER -extend_to_core_ring
add_pdn_stripe -grid core -layer Metal5 -width $logic_strap_width_um -pitch $logic_strap_pitch_um -spacing $logic_spacing \
  -offset $logic_strap_offset_um -starts_with POWER -extend_to_core_ring
add_pdn_connect -grid core -layers [list Metal1 $strap_layer]
add_pdn_connect -grid core -layers [list Metal5 $strap_layer]
# Join each Metal5 strap to its rail through a via stack two cuts wide. A stack under the whole length of the
# strap would be a wall across every vertical track of Metal2 to Metal4, which left the logic's global
# routes over capacity at every strap.
add_pdn_connect -grid core -layers {Metal1 Metal5} -max_columns 2
add_pdn_connect -grid core -layers [list $strap_layer TopMetal2]

# Metal5 straps across the SRAMs' Metal4 supply pins
set sram_spacing [expr {$sram_strap_pitch_um / 2.0 - $sram_strap_width_um}]
define_pdn_grid -name memories -macro -cells $sram_masters -grid_over_boundary
add_pdn_stripe -grid memories -layer $sram_strap_layer -width $sram_strap_width_um -pitch $sram_strap_pitch_um \
  -spacing $sram_spacing -offset 2.0
add_pdn_connect -grid memories -layers [list Metal4 $sram_strap_layer]
add_pdn_connect -grid memories -layers [list $sram_strap_layer $strap_layer]

pdngen

# Join each rail under a Metal5 strap to TopMetal1 at every crossing
# pdngen joins a rail to the Metal5 strap over it by one two-cut stack in the middle of their overlap, and puts
# no stack from that rail to the TopMetal1 straps, so such a rail fed its cells through up to a millimetre of
# Metal1 and set the chip's static drop. Each such rail gets here the stack from Metal1 to Metal5 that every
# other rail has under a TopMetal1 strap of its net.
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]

  # Sort the net's rails and Metal5 straps by their centre lines, and its vias by their centres
  set rails {}
  set logic_straps {}
  set vias {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set centre [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      if {[$box isVia]} {
        if {[$box getBlockVia] ne "NULL"} {
          dict lappend vias $centre [$box getBlockVia]
        }
      } elseif {[[$box getTechLayer] getName] eq "Metal1" && [$box getWireShapeType] eq "FOLLOWPIN"} {
        dict lappend rails [lindex $centre 1] [list [$box xMin] [$box xMax]]
      } elseif {[[$box getTechLayer] getName] eq "Metal5" && [$box getDX] > [$box getDY]} {
        dict set logic_straps [lindex $centre 1] 1
      }
    }
  }

  # Take the stack below Metal5 from a crossing of a plain rail and a TopMetal1 strap
  set stack {}
  dict for {centre list} $vias {
    set bottoms [lmap via $list { [$via getBottomLayer] getName }]
    set tops [lmap via $list { [$via getTopLayer] getName }]
    if {"Metal1" in $bottoms && $strap_layer in $tops} {
      foreach via $list {
        if {[[$via getTopLayer] getName] ne $strap_layer} {
          lappend stack $via
        }
      }
      break
    }
  }
  if {[llength $stack] != 4} {
    error "No via stack from Metal1 to $strap_layer on a $net_name rail to copy"
  }

  # Copy it under each via from a Metal5 strap to TopMetal1 that stands on a rail with no stack of its own
  set metal3 [[ord::get_db_tech] findLayer Metal3]
  set swire [odb::dbSWire_create $net ROUTED]
  set count 0
  dict for {centre list} $vias {
    lassign $centre x y
    if {![dict exists $logic_straps $y] || ![dict exists $rails $y]} continue
    set bottoms [lmap via $list { [$via getBottomLayer] getName }]
    if {"Metal5" ni $bottoms || "Metal1" in $bottoms} continue
    set on_rail 0
    foreach span [dict get $rails $y] {
      if {$x > [lindex $span 0] && $x < [lindex $span 1]} {
        set on_rail 1
      }
    }
    if {!$on_rail} continue
    foreach via $stack {
      odb::dbSBox_create $swire $via $x $y STRIPE
    }

    # Widen the stack's Metal3 landing, whose 0.70 by 0.20 um is under the kit's least Metal3 area of 0.144 um2
    # It is written as a plain shape, because it belongs to the stack and is no strap.
    odb::dbSBox_create $swire $metal3 [expr {$x - 370}] [expr {$y - 100}] [expr {$x + 370}] [expr {$y + 100}] NONE
    incr count
  }
  puts "$net_name: $count via stacks added from the rails under Metal5 straps to $strap_layer"
}

# Run the chip's TopMetal1 straps straight across each lane, over its strap pins
# pdngen stops them short of a hardened block, so each is bridged from its end below the lane to its start above.
set layer [[ord::get_db_tech] findLayer $strap_layer]
foreach lane $lanes {
  set box [[$block findInst $lane] getBBox]
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set below {}
    set above {}
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [$wire getTechLayer] ne $layer} continue
        if {[$wire xMin] < [$box xMin] || [$wire xMax] > [$box xMax]} continue
        set key [list [$wire xMin] [$wire xMax]]
        if {[$wire yMax] <= [$box yMin] && (![dict exists $below $key] || [$wire yMax] > [dict get $below $key])} {
          dict set below $key [$wire yMax]
        }
        if {[$wire yMin] >= [$box yMax] && (![dict exists $above $key] || [$wire yMin] < [dict get $above $key])} {
          dict set above $key [$wire yMin]
        }
      }
    }
    set bridge [odb::dbSWire_create $net ROUTED]
    set count 0
    dict for {key bottom} $below {
      if {![dict exists $above $key]} continue
      lassign $key x0 x1
      odb::dbSBox_create $bridge $layer $x0 $bottom $x1 [dict get $above $key] STRIPE
      incr count
    }
    puts "$lane: $count $net_name straps run across"
  }
}

# Feed the ring from the core supply pads on TopMetal2
# pdngen finds no pin of these pads that faces the core, so the feeds are drawn here.
source $::env(FLOW)/pad_feeds.tcl
set supply_pads {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "sg13g2_IOPadVdd"} {
    feed_pad $inst VDD vdd
    lappend supply_pads $inst VDD
  } elseif {$master eq "sg13g2_IOPadVss"} {
    feed_pad $inst VSS vss
    lappend supply_pads $inst VSS
  }
}
check_ring_arcs $supply_pads

# Fail on a supply that does not reach the grid, cells aside until they are placed
# The chip's supplies enter through pad cells, which carry no block terminal.
check_power_grid -net VDD -floorplanning -dont_require_terminals
check_power_grid -net VSS -floorplanning -dont_require_terminals
check_power_grid -net IOVDD -floorplanning -dont_require_terminals
check_power_grid -net IOVSS -floorplanning -dont_require_terminals

save_stage 4_power_grid
