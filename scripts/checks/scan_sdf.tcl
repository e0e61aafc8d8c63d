# Routed delays of one level for the scan shift simulation

# Read the cells, SRAMs and pads of the corner
source $::env(FLOW)/kit.tcl
set corner $::env(CORNER)
read_liberty [set stdcell_$corner]
foreach name {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  read_liberty [sram_lib $name $corner]
}
read_liberty [set pad_$corner]

# Read the netlists as the simulation reads them, the lane's below the chip's
foreach netlist $::env(NETLISTS) {
  read_verilog $netlist
}
link_design $::env(TOP)

# Annotate each level's extracted wires, the lane's below each of its instances in the chip
foreach {path spef} $::env(PARASITICS) {
  if {$path eq "-"} {
    read_spef $spef
  } else {
    read_spef -path $path $spef
  }
}

# Count the drivers with loads that no parasitics reached
# Outputs that drive nothing (the tree's dummy loads, unused flop outputs) have no wire to annotate, and neither
# have the ports, which meet their pads by abutment in the chip.
report_parasitic_annotation -report_unannotated > $::env(UNANNOTATED)
set handle [open $::env(UNANNOTATED)]
set unannotated 0
foreach line [split [read $handle] "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name] || [llength [get_ports -quiet $name]]} continue
  set net [get_nets -quiet -of_objects [get_pins $name]]
  if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    puts "UNANNOTATED $name"
    incr unannotated
  }
}
close $handle
puts "UNANNOTATED_DRIVERS $unannotated"

# Write the delays with a dot between levels, as the simulator reads them
write_sdf -divider . -digits 4 -no_timestamp $::env(SDF)
puts "WROTE $::env(SDF)"
