# Output pad ECO
source $::env(FLOW)/open.tcl

# Read the pad cells that the patched RTL names
set rtl_file $::env(ECO_RTL)/runnel_chip.sv
set handle [open $rtl_file]
set text [read $handle]
close $handle
set wanted [dict create]
foreach {match master_name instance_name} [regexp -all -inline {(sg13g2_IOPad\w+)\s+(u_pad_\w+)\s*\(} $text] {
  dict set wanted $instance_name $master_name
}
puts "Read [dict size $wanted] pad cells from $rtl_file"

# Return a pin's shapes as text, layer and box in the cell's own frame
proc pin_shapes {master} {
  set shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort $shapes]
}

# Swap each pad whose cell differs
# The ECO reroutes nothing, so it stops where a new cell's footprint or pin shapes differ from the old one's.
set db [ord::get_db]
set block [ord::get_db_block]
set swapped 0
foreach instance_name [lsort -dictionary [dict keys $wanted]] {
  set instance [$block findInst $instance_name]
  if {$instance == "NULL"} {
    error "The database has no pad $instance_name"
  }
  set old_master [$instance getMaster]
  set new_name [dict get $wanted $instance_name]
  if {[$old_master getName] eq $new_name} {
    continue
  }
  set new_master [$db findMaster $new_name]
  if {$new_master == "NULL"} {
    error "No abstract of $new_name was read"
  }
  if {[$old_master getWidth] != [$new_master getWidth] || [$old_master getHeight] != [$new_master getHeight]} {
    error "$new_name and [$old_master getName] differ in size, so $instance_name cannot be swapped in place"
  }
  if {[pin_shapes $old_master] ne [pin_shapes $new_master]} {
    error "$new_name and [$old_master getName] differ in their pin shapes, so $instance_name would need new routing"
  }
  if {![$instance swapMaster $new_master]} {
    error "OpenROAD refused to swap $instance_name to $new_name"
  }
  puts "Swapped $instance_name from [$old_master getName] to $new_name"
  incr swapped
}
puts "Swapped $swapped pad cells, with no cell moved and no wire changed"
if {$swapped == 0} {
  error "The patched RTL names no pad cell that differs from the database"
}

# Check that every pad now matches the patched RTL
foreach instance [$block getInsts] {
  set name [$instance getName]
  if {[string match sg13g2_IOPad* [[$instance getMaster] getName]] && \
      (![dict exists $wanted $name] || [dict get $wanted $name] ne [[$instance getMaster] getName])} {
    error "Pad $name is [[$instance getMaster] getName], which the patched RTL does not name"
  }
}

write_db $out/eco_pads.odb
puts "Wrote $out/eco_pads.odb"
