# Lane floorplan
source $::env(FLOW)/open.tcl

# Remove the buffers that synthesis left, before sizing
remove_buffers

# Measure the standard cells and the state memories
set block [ord::get_db_block]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
}
set memory [$block findInst [lindex $state_memories 0]]
set memory_width [ord::dbu_to_microns [[$memory getMaster] getWidth]]
set memory_height [ord::dbu_to_microns [[$memory getMaster] getHeight]]
puts [format "Standard cells %.0f um2, memory %.2f x %.2f um" $cell_area $memory_width $memory_height]

# Size the block
# The memories span the width, one flush with each long edge, and the logic fills the channel between
# their pin edges at the set utilization, with a halo along each pin edge.
set site_width 0.48
set row_height 3.78
set width [expr {ceil($memory_width / $site_width) * $site_width}]
set logic_height [expr {$cell_area / ($width * $logic_utilization)}]
set height [expr {2 * $memory_height + 2 * $macro_halo_um + $logic_height}]
set height [expr {ceil($height / $row_height) * $row_height}]
puts [format "Block %.2f x %.2f um" $width $height]
initialize_floorplan -site CoreSite -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height]
make_tracks

# Place the state memories with their pins toward the channel
set lower [lindex $state_memories 0]
set upper [lindex $state_memories 1]
place_macro -macro_name $lower -location [list 0 0] -orientation MX -exact
place_macro -macro_name $upper -location [list 0 [expr {$height - $memory_height}]] -orientation R0 -exact
foreach name $state_memories {
  [$block findInst $name] setPlacementStatus FIRM
}

# Split the tie cells so that each load has its own until placement shares them
repair_tie_fanout -separation 2 sg13g2_tielo/L_LO
repair_tie_fanout -separation 2 sg13g2_tiehi/L_HI

# Buffer every port but the clock, so that the chip sees one cell at each lane pin
# buffer_ports skips inputs under case analysis (the scan enable), which get their buffer by name.
buffer_ports -inputs -outputs
foreach port [$block getBTerms] {
  set name [$port getName]
  if {[$port getIoType] ne "INPUT" || $name eq "clk"} continue
  set loads [[$port getNet] getITerms]
  if {[llength $loads] == 0} continue
  set first [[[lindex $loads 0] getInst] getMaster]
  if {[llength $loads] > 1 || ![string match sg13g2_buf_* [$first getName]]} {
    insert_buffer -buffer_cell sg13g2_buf_1 -net [[$port getNet] getName] -buffer_name input_$name
  }
}

# Put every signal pin on the sample edge, beside the channel
source $::env(FLOW)/pins_$level.tcl

save_stage 2_floorplan
