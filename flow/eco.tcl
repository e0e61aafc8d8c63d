# Timing ECO on the routed database
set clock_tree_built 1

# Read the round's mode
# OpenROAD here times one mode in a session (a second mode from read_sdc -mode merged both, or crashed in
# repair), so the func round repairs setup, slew, capacitance and hold, and the shift round after it repairs
# hold under the shift constraints. Each round routes only the nets it touched.
set mode $::env(MODE)
set stage $::env(STAGE)
if {$mode eq "shift"} {
  set constraints_as_written 1
}
source $::env(FLOW)/open.tcl
set block [ord::get_db_block]

# Read the extracted wires at each corner's RC
# Sign-off scales the extracted capacitance by 1.12 at the slow corner and 0.88 at the fast one.
proc read_corner_wires {spef} {
  foreach name $::corners {
    set scale [dict get {slow 1.12 typ 1.0 fast 0.88} $name]
    set copy $::out/[file rootname [file tail $spef]]_${name}_$::mode.spef
    exec sed "1,20s/^\\*C_UNIT 1 PF\$/*C_UNIT $scale PF/" $spef > $copy
    if {[catch {exec grep -c "^\\*C_UNIT $scale PF\$" $copy}]} {
      error "$spef has no capacitance unit of 1 pF"
    }
    read_spef -corner $name $copy
  }
}

# Report the mode's slack and electrical misses
proc report_round {when} {
  report_tns
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  puts [format "ECO %s mode: worst setup slack %.3f ns, worst hold slack %.3f ns %s" $::mode \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] $when]
}

read_corner_wires $::env(SPEF)
report_round "before the ECO"

# Note each cell's place and size and each net's pins
source $::env(FLOW)/routed_edit.tcl
source $::env(FLOW)/diodes.tcl
lassign [note_routed_state] cells_before nets_before

# Open the routes for the nets that change
# Fill cells come out first so that new and larger cells find room.
remove_fillers
global_route -start_incremental

# Size up or buffer weak drivers of long wires on setup paths within the round's margin
# Setup repair leaves a single-strength buffer or gate driving over 200 fF with a slew of 1.7 ns, since its
# rebuffering fails on those nets (RSZ-0075). A stronger cell of the same function serves them. Where the kit
# has no stronger cell, as for sg13g2_a22oi_1, a buffer beside the driver takes over the long wire. Paths within
# the margin count too, since the round's own repair judges the nets it changes by wire load models and can
# leave such a path failing once it is routed.
proc size_weak_drivers {slew_ns slack_ns} {
  set sized 0
  set buffered 0
  foreach inst [$::block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(sg13g2_[a-z0-9]+)_1$} $master -> function] || [regexp {df|dl|tie|antenna|fill|decap} $master]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      if {[get_property $pin slack_max] >= $slack_ns || [get_property $pin slew_max] < $slew_ns} continue
      set stronger [stronger_master $function]
      if {$stronger ne "NULL"} {
        puts "Sized [$inst getName] from $master to [$stronger getName]"
        $inst swapMaster $stronger
        incr sized
        continue
      }
      lassign [$iterm getAvgXY] found x y
      set net [$iterm getNet]
      insert_buffer -net [get_nets [$net getName]] -buffer_cell $::drive_buffer \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name eco_drive_[incr buffered] -net_name eco_drive_net_$buffered
      puts "Buffered [$inst getName] ($master) beside its output [$net getName]"
    }
  }
  puts "Sized up $sized and buffered $buffered weak drivers of slow long wires"
}
proc stronger_master {function} {
  foreach strength {4 2} {
    set name ${function}_$strength
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} continue
    foreach pattern $::dont_use_cells {
      if {[string match $pattern $name]} {
        set master NULL
      }
    }
    if {$master ne "NULL"} {
      return $master
    }
  }
  return NULL
}

# Split each net over its slew or capacitance limit on the extracted wires with a buffer halfway
# Repair estimates a changed net by wire load models once the extracted wires are read (EST-0027), so it sees
# no miss on a long net that the extraction shows over its limit. Pads face the board and are left out.
proc electrical_misses {report} {
  report_check_types -max_slew -max_capacitance -violators > $report
  set handle [open $report]
  set nets [dict create]
  foreach line [split [read $handle] "\n"] {
    if {![regexp {^(\S+)/(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> inst_name pin_name]} continue
    set inst [$::block findInst $inst_name]
    if {$inst eq "NULL" || [[$inst getMaster] isPad]} continue
    set net [[$inst findITerm $pin_name] getNet]
    if {$net ne "NULL"} {
      dict set nets [$net getName] $net
    }
  }
  close $handle
  return [dict values $nets]
}
proc split_net {net index} {
  set loads {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {[$iterm isOutputSignal]} {
      set driver [list $x $y]
    } elseif {[$iterm isInputSignal]} {
      lappend loads [list $x $y]
    }
  }
  if {![info exists driver] || ![llength $loads]} {
    return
  }
  set load_x [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex $load 0}]] / [llength $loads]}]
  set load_y [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex $load 1}]] / [llength $loads]}]
  set x [ord::dbu_to_microns [expr {([lindex $driver 0] + $load_x) / 2}]]
  set y [ord::dbu_to_microns [expr {([lindex $driver 1] + $load_y) / 2}]]
  insert_buffer -net [get_nets [$net getName]] -buffer_cell $::split_buffer -location [list $x $y] \
    -buffer_name eco_split_$index -net_name eco_split_net_$index
  puts "Split [$net getName] with eco_split_$index at $x $y um"
}

# Give a clock leaf whose register clock pins are slow a clock buffer in the middle of its sinks
# Sign-off holds every register clock pin to 150 ps of slew at the typical corner, about 184 ps at the slow
# corner here. The tree can put a leaf buffer in the channel beside its sinks' channel, so that it drives them
# across an SRAM (in one build 189 ps at the slow corner over 336 um). A leaf is buffered from 170 ps.
proc slow_clock_leaves {slew_ns} {
  set nets [dict create]
  foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] < $slew_ns} continue
    set name [get_full_name [get_nets -of_objects $pin]]
    dict set nets $name [$::block findNet $name]
  }
  return [dict values $nets]
}
proc buffer_clock_leaf {net index} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $x $y]
    }
  }
  set x [ord::dbu_to_microns [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 0}]] / [llength $sinks]}]]
  set y [ord::dbu_to_microns [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 1}]] / [llength $sinks]}]]
  insert_buffer -net [get_nets [$net getName]] -buffer_cell $::clock_leaf_buffer -location [list $x $y] \
    -buffer_name clock_leaf_$index -net_name clock_leaf_net_$index
  puts "Buffered clock leaf [$net getName] with clock_leaf_$index at $x $y um for [llength $sinks] sinks"
}

# Repair the mode's misses on the extracted wires
# A slew of 1 ns is four times a good stage's and marks a wire too long for its driver. The round's repair
# estimates the nets it changes by wire load models (EST-0027), so a buffer that it adds can be far too weak for
# its routed wire: in one build a new sg13g2_buf_1 drove 241 fF at 1.5 ns of slew and took the worst setup
# slack from +0.190 to -0.837 ns. The two smallest buffers are therefore barred from the round.
set weak_buffers {sg13g2_buf_1 sg13g2_buf_2}
set_dont_use $weak_buffers
if {$mode eq "func"} {
  set clock_leaf_buffer sg13g2_buf_16
  set index 0
  foreach net [slow_clock_leaves 0.170] {
    buffer_clock_leaf $net [incr index]
  }
  puts "Buffered $index slow clock leaves"
  set drive_buffer sg13g2_buf_4
  set routed_margin [expr {[info exists routed_setup_margin_ns] ? $routed_setup_margin_ns : $setup_margin_ns}]
  size_weak_drivers 1.0 $routed_margin
  set split_buffer sg13g2_buf_4
  set index 0
  foreach net [electrical_misses $out/${stage}_electrical.rpt] {
    split_net $net [incr index]
  }
  set held [hold_diode_fanout_nets $out/${stage}_fanout.rpt]
  repair_paths -setup_margin $routed_margin
} else {
  set held [hold_diode_fanout_nets $out/${stage}_fanout.rpt]
  repair_paths
}
unset_dont_use $weak_buffers
foreach net $held {
  $net setDoNotTouch 0
}

# Guard again the block and SRAM pins that the round moved to new nets
if {[llength $hardened_blocks]} {
  add_block_diodes $antenna_cell block ${stage}_block_diode 1
}
add_block_diodes $antenna_cell memory ${stage}_memory_diode 1
if {$guard_input_ports} {
  add_port_diodes $antenna_cell ${stage}_port_diode 1
}

# Move the new cells to their loads, then legalize them and the resized cells, holding every other cell
# The halfway buffers of the electrical splits and the buffers beside weak drivers stay where they were put.
place_added_cells_at_loads $cells_before {eco_split_* eco_drive_*}
legalize_changed_cells $cells_before
report_added_cell_reach $cells_before

# Route the nets on new, moved or resized cells and the nets whose pins changed
puts "Routing [destroy_touched_wires $cells_before $nets_before] nets again after the $mode round"
route_touched_nets $stage
save_stage $stage

# Extract the new wires and report the mode again
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
write_spef $out/$stage.spef
read_corner_wires $out/$stage.spef
report_round "after the ECO"
if {[info exists reset_tree_nets]} {
  report_reset_trees $reset_tree_nets
}

# Ask for another pass on the extracted wires while the mode misses, and stop after the last pass
# The round judges the nets that it changes by wire load models, so it can end worse than it began. Each pass
# starts from the previous one's database and extracted wires, in a session of its own, since extraction edits
# the routed wires that the router reads.
set pass $::env(PASS)
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
file delete $out/$stage.again
if {$setup_slack < 0.0 || $hold_slack < 0.0} {
  if {$pass >= $::env(PASSES)} {
    error [format "%s misses after pass %d of %d: setup %.3f ns, hold %.3f ns" $stage $pass $::env(PASSES) \
      $setup_slack $hold_slack]
  }
  close [open $out/$stage.again w]
  puts "ECO $mode mode misses after pass $pass, another pass follows"
} else {
  puts "ECO $mode mode meets setup and hold after pass $pass"
}
