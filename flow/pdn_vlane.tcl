# Lane power grid
source $::env(FLOW)/open.tcl

# Connect every supply pin
add_global_connection -net VDD -power -pin_pattern {^VDD$}
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -ground -pin_pattern {^VSS$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -power VDD -ground VSS

# Rails and TopMetal1 straps, which are also the lane's supply pins
# The straps run edge to edge, and the chip lays its own straps over them.
set strap_spacing [expr {$strap_pitch_um / 2.0 - $strap_width_um}]
define_pdn_grid -name lane -pins $strap_layer
add_pdn_stripe -grid lane -layer Metal1 -width $rail_width_um -followpins
add_pdn_stripe -grid lane -layer $strap_layer -width $strap_width_um -pitch $strap_pitch_um \
  -spacing $strap_spacing -offset $lane_strap_offset_um -starts_with POWER -extend_to_boundary
add_pdn_connect -grid lane -layers [list Metal1 $strap_layer]

# Metal5 straps across the memories' Metal4 supply pins
set sram_spacing [expr {$sram_strap_pitch_um / 2.0 - $sram_strap_width_um}]
define_pdn_grid -name memories -macro -cells $sram_masters -grid_over_boundary
add_pdn_stripe -grid memories -layer $sram_strap_layer -width $sram_strap_width_um -pitch $sram_strap_pitch_um \
  -spacing $sram_spacing -offset 2.0
add_pdn_connect -grid memories -layers [list Metal4 $sram_strap_layer]
add_pdn_connect -grid memories -layers [list $sram_strap_layer $strap_layer]

pdngen

# Keep the TopMetal1 straps alone as supply pins
# pdngen also makes pins of the rail and Metal5 ends that touch the edge, which the chip never joins.
foreach name {VDD VSS} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq $strap_layer} {
        lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  $bpin setPlacementStatus FIRM
  foreach box $boxes {
    odb::dbBox_create $bpin {*}$box
  }
  puts "$name pins: [llength $boxes] $strap_layer straps"
}

# Fail on a supply that does not reach the grid, cells aside until they are placed
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

save_stage 4_power_grid
