# Scan chains stitched by placement

# Order the scan flops row by row, alternating direction, and cut the order into balanced chains
# chain_ports holds {scan_in_net scan_out_port} for each chain.
proc stitch_scan_chains {chain_ports flop_master port_buffer} {
  set block [ord::get_db_block]
  set row_height [ord::microns_to_dbu 3.78]
  set flops {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $flop_master} continue
    lassign [$inst getLocation] x y
    set row [expr {$y / $row_height}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend flops [list $row $key $inst]
  }
  set flops [lsort -integer -index 1 $flops]
  set flops [lsort -integer -index 0 $flops]
  set count [llength $flops]
  set chains [llength $chain_ports]
  puts "Stitching $count flops into $chains chains"

  set first 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set last [expr {($chain + 1) * $count / $chains - 1}]
    lassign [lindex $chain_ports $chain] scan_in scan_out
    set previous [$block findNet $scan_in]
    if {$previous eq "NULL"} {
      error "No net $scan_in for chain $chain"
    }

    # Take a chain input that is a port through its own buffer
    set port [$block findBTerm $scan_in]
    if {$port ne "NULL"} {
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer] scan_in_buffer_$chain]
      set in_net [odb::dbNet_create $block scan_in_net_$chain]
      [$buffer findITerm A] connect $previous
      [$buffer findITerm X] connect $in_net
      set box [$port getBBox]
      $buffer setLocation [$box xMin] [$box yMin]
      $buffer setPlacementStatus PLACED
      set previous $in_net
    }

    for {set index $first} {$index <= $last} {incr index} {
      set inst [lindex $flops $index 2]
      set data [$inst findITerm SCD]
      $data disconnect
      $data connect $previous
      set previous [[$inst findITerm Q] getNet]
    }

    # Drive the chain's output through its own buffer in place of the tie cell that held it low
    set port [$block findBTerm $scan_out]
    set old_net [$port getNet]
    $port disconnect
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer] scan_out_buffer_$chain]
    set out_net [odb::dbNet_create $block scan_out_net_$chain]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $out_net
    $port connect $out_net
    set box [$port getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    set loads [lmap iterm [$old_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] == 0 && [llength [$old_net getBTerms]] == 0} {
      foreach iterm [$old_net getITerms] {
        set tie [$iterm getInst]
        if {![string match sg13g2_tie* [[$tie getMaster] getName]]} {
          error "$scan_out was driven by [$tie getName], not a tie cell"
        }
        odb::dbInst_destroy $tie
      }
      odb::dbNet_destroy $old_net
    }
    puts "Chain $chain: [expr {$last - $first + 1}] flops from $scan_in to $scan_out"
    set first [expr {$last + 1}]
  }
}
