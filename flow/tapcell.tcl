# Rows around macros and well taps
source $::env(FLOW)/open.tcl

# Cut the rows under each macro and its halo
cut_rows -halo_width_x $macro_halo_um -halo_width_y $macro_halo_um

# Keep the global placer out of each halo too
set block [ord::get_db_block]
set core [$block getCoreArea]
set halo [ord::microns_to_dbu $macro_halo_um]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  odb::dbBlockage_create $block [expr {max([$box xMin] - $halo, [$core xMin])}] [expr {max([$box yMin] - $halo, [$core yMin])}] \
    [expr {min([$box xMax] + $halo, [$core xMax])}] [expr {min([$box yMax] + $halo, [$core yMax])}]
}

# Confirm that the kit has no well-tap cell to insert
# SG13G2 cells tie their own wells, so no tap is placed.
set taps {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] eq "CORE_WELLTAP"} {
      lappend taps [$master getName]
    }
  }
}
if {[llength $taps]} {
  error "The kit has well-tap cells ([join $taps]) that this flow does not place"
}
puts "No well-tap cell in the loaded libraries"

save_stage 3_tapcell
