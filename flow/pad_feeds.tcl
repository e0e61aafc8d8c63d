# Supply feeds from the core pads to the ring

# The side of the core that a pad faces
proc pad_side {inst} {
  set box [$inst getBBox]
  set core [[ord::get_db_block] getCoreArea]
  if {[$box yMin] >= [$core yMax]} { return north }
  if {[$box yMax] <= [$core yMin]} { return south }
  if {[$box xMax] <= [$core xMin]} { return west }
  return east
}

# The pin box of a pad on a layer, in chip coordinates, nearest the core
proc pad_pin_box {inst pin layer_name} {
  set core [[ord::get_db_block] getCoreArea]
  set best {}
  set best_distance {}
  foreach {layer rect} [concat {*}[[$inst findITerm $pin] getGeometries]] {
    if {[$layer getName] ne $layer_name} continue
    set distance [expr {abs([$rect xCenter] - [$core xCenter]) + abs([$rect yCenter] - [$core yCenter])}]
    if {$best eq "" || $distance < $best_distance} {
      set best [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      set best_distance $distance
    }
  }
  return $best
}

# The ring side of a net on TopMetal2 that faces a pad side
proc ring_side {net side} {
  set core [[ord::get_db_block] getCoreArea]
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "TopMetal2"} continue
      switch $side {
        north { if {[$wire yMin] >= [$core yMax] && [$wire getDX] > [$wire getDY]} { return $wire } }
        south { if {[$wire yMax] <= [$core yMin] && [$wire getDX] > [$wire getDY]} { return $wire } }
        west { if {[$wire xMax] <= [$core xMin] && [$wire getDY] > [$wire getDX]} { return $wire } }
        east { if {[$wire xMin] >= [$core xMax] && [$wire getDY] > [$wire getDX]} { return $wire } }
      }
    }
  }
  error "No [$net getName] ring on the $side side"
}

# An array of TopVia2 cuts filling a rectangle
proc via_array {swire x0 y0 x1 y1} {
  set tech [ord::get_db_tech]
  set cut [ord::microns_to_dbu 0.9]
  set space [ord::microns_to_dbu 1.06]
  set enclosure [ord::microns_to_dbu 0.5]
  set columns [expr {($x1 - $x0 - 2 * $enclosure + $space) / ($cut + $space)}]
  set rows [expr {($y1 - $y0 - 2 * $enclosure + $space) / ($cut + $space)}]
  if {$columns < 1 || $rows < 1} {
    error "No room for a via in $x0 $y0 $x1 $y1"
  }
  set params [odb::dbViaParams]
  $params setBottomLayer [$tech findLayer TopMetal1]
  $params setCutLayer [$tech findLayer TopVia2]
  $params setTopLayer [$tech findLayer TopMetal2]
  $params setXCutSize $cut
  $params setYCutSize $cut
  $params setXCutSpacing $space
  $params setYCutSpacing $space
  foreach setter {setXBottomEnclosure setYBottomEnclosure setXTopEnclosure setYTopEnclosure} {
    $params $setter $enclosure
  }
  $params setNumCutRows $rows
  $params setNumCutCols $columns
  set block [ord::get_db_block]
  set via [odb::dbVia_create $block pad_feed_via_[llength [$block getVias]]]
  $via setViaParams $params
  odb::dbSBox_create $swire $via [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] STRIPE
}

# The widest stretch of [low, high] clear of other nets' shapes on a layer across a corridor
proc clear_span {low high corridor layer_name net vertical} {
  set spacing [ord::microns_to_dbu 1.64]
  set blocked {}
  lassign $corridor c0 c1 c2 c3
  foreach other [[ord::get_db_block] getNets] {
    if {![$other isSpecial] || $other eq $net} continue
    foreach swire [$other getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne $layer_name} continue
        if {[$wire xMax] <= $c0 || [$wire xMin] >= $c2 || [$wire yMax] <= $c1 || [$wire yMin] >= $c3} continue
        if {$vertical} {
          lappend blocked [list [expr {[$wire xMin] - $spacing}] [expr {[$wire xMax] + $spacing}]]
        } else {
          lappend blocked [list [expr {[$wire yMin] - $spacing}] [expr {[$wire yMax] + $spacing}]]
        }
      }
    }
  }
  set best {}
  set start $low
  foreach span [lsort -integer -index 0 [concat $blocked [list [list $high $high]]]] {
    lassign $span from to
    set end [expr {min($from, $high)}]
    if {$end > $start && ($best eq "" || $end - $start > [lindex $best 1] - [lindex $best 0])} {
      set best [list $start $end]
    }
    set start [expr {max($start, $to)}]
  }
  return $best
}

# Draw one pad's feed from its pin on a layer to its net's ring
proc feed_pad {inst net_name pin layer_name} {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  set side [pad_side $inst]
  set vertical [expr {$side in {north south}}]
  lassign [pad_pin_box $inst $pin $layer_name] px0 py0 px1 py1
  set ring [ring_side $net $side]
  set layer [[ord::get_db_tech] findLayer $layer_name]

  # Span the feed from the pin to the far edge of the ring
  switch $side {
    north { set corridor [list $px0 [$ring yMin] $px1 $py1] }
    south { set corridor [list $px0 $py0 $px1 [$ring yMax]] }
    west { set corridor [list $px0 $py0 [$ring xMax] $py1] }
    east { set corridor [list [$ring xMin] $py0 $px1 $py1] }
  }
  if {$vertical} {
    set span [clear_span $px0 $px1 $corridor $layer_name $net 1]
    lassign $corridor x0 y0 x1 y1
    lassign $span x0 x1
  } else {
    set span [clear_span $py0 $py1 $corridor $layer_name $net 0]
    lassign $corridor x0 y0 x1 y1
    lassign $span y0 y1
  }
  if {$span eq "" || [lindex $span 1] - [lindex $span 0] < [ord::microns_to_dbu 10]} {
    error "No room for a feed from [$inst getName]"
  }
  set swire [odb::dbSWire_create $net ROUTED]
  odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 STRIPE

  # Rise to the ring where the feed runs on TopMetal1
  if {$layer_name eq "TopMetal1"} {
    if {$vertical} {
      via_array $swire $x0 [$ring yMin] $x1 [$ring yMax]
    } else {
      via_array $swire [$ring xMin] $y0 [$ring xMax] $y1
    }
  }
  puts [format "%s: %s feed on %s, %.1f um wide" [$inst getName] $net_name $layer_name \
    [ord::dbu_to_microns [expr {[lindex $span 1] - [lindex $span 0]}]]]
}
