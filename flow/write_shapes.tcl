# Outline of a saved stage for its picture: die, core, rows, pads, macros, cells and supply straps
read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set out [open $::env(OUTPUT_SHAPES) w]

proc box_line {kind box} {
  return "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

puts $out [box_line die [$block getDieArea]]
puts $out [box_line core [$block getCoreArea]]
foreach blockage [$block getBlockages] {
  puts $out [box_line keepout [$blockage getBBox]]
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isPad] || [string match sg13g2_Corner* [$master getName]]} {
    set kind pad
  } elseif {[$master isBlock]} {
    set kind macro
  } elseif {[string match sg13g2_sdfr* [$master getName]]} {
    set kind flop
  } else {
    set kind cell
  }
  puts $out [box_line $kind [$inst getBBox]]
}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} continue
      set layer [[$wire getTechLayer] getName]
      if {$layer in {TopMetal1 TopMetal2 Metal5}} {
        puts $out [box_line $layer $wire]
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $out [box_line pin $box]
    }
  }
}
close $out
