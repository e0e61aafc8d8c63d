# Chip with a supply shape drawn on Metal3
# Run with INPUT_DB, OUT and SHAPE, which is strap or patch. The strap runs 20 um along a VDD via's row
# through the via, so it covers a via of the stack but is longer than a landing. The patch is landing-sized
# and lies 10 um off the via, where it covers none.
set shape $::env(SHAPE)
set sizes {strap {10.0 0.37 0.0} patch {0.37 0.10 10.0}}
lassign [dict get $sizes $shape] half_width half_height x_offset
read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set net [$block findNet VDD]

# Find a VDD via that lands on Metal3
set centre {}
foreach swire [$net getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia] || [$box getBlockVia] eq "NULL" || [llength $centre]} continue
    set via [$box getBlockVia]
    if {"Metal3" in [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]} {
      set centre [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
}
if {![llength $centre]} {
  error "No VDD via lands on Metal3"
}
lassign $centre x y
set x [expr {$x + [ord::microns_to_dbu $x_offset]}]

# Draw the shape as a strap of VDD
set dx [ord::microns_to_dbu $half_width]
set dy [ord::microns_to_dbu $half_height]
set swire [odb::dbSWire_create $net ROUTED]
odb::dbSBox_create $swire [[ord::get_db_tech] findLayer Metal3] [expr {$x - $dx}] [expr {$y - $dy}] \
  [expr {$x + $dx}] [expr {$y + $dy}] STRIPE
puts [format "Drew a Metal3 %s of %.2f by %.2f um at %.3f %.3f um" $shape [expr {2 * $half_width}] \
  [expr {2 * $half_height}] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]

# Write the copy
file mkdir $::env(OUT)
write_db $::env(OUT)/runnel_metal3_$shape.odb
puts "Wrote $::env(OUT)/runnel_metal3_$shape.odb"
