# Flat timing of the chip with both lanes

# Find the sign-off runs of both levels
set root [file normalize [file join [file dirname [info script]] .. ..]]
set runs [expr {[info exists ::env(SIGNOFF_RUNS)] ? $::env(SIGNOFF_RUNS) : "$root/build/signoff"}]
set out [expr {[info exists ::env(FLAT_OUT)] ? $::env(FLAT_OUT) : "$root/build/checks/flat"}]
set modes {func shift}
set corners {slow fast}
set corner_names {slow slow_1p08V_125C fast fast_1p32V_m40C}
set lanes {u_core.u_vlane0 u_core.u_vlane1}

# Name the inputs of one corner: netlists from the sign-off runs, their parasitics and the constraints
proc inputs {corner mode} {
  set spef [dict get $::corner_names $corner].spef
  return [list \
    $::runs/vlane/layout/final.v $::runs/runnel/layout/final.v \
    $::runs/runnel/parasitics/$spef $::runs/vlane/parasitics/$spef \
    $::root/constraints/runnel_$mode.sdc]
}

# Time one mode at one corner
if {[info exists ::env(FLAT_MODE)]} {
  set mode $::env(FLAT_MODE)
  set corner $::env(FLAT_CORNER)
  lassign [inputs $corner $mode] lane_netlist chip_netlist chip_spef lane_spef sdc
  set sram_masters {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
  source $root/flow/kit.tcl

  # Read the cells, SRAMs and pads of this corner; the lanes come from their netlist, not their timing view
  read_liberty [set stdcell_$corner]
  foreach name $sram_masters {
    read_liberty [sram_lib $name $corner]
  }
  read_liberty [set pad_$corner]
  read_verilog $lane_netlist
  read_verilog $chip_netlist
  link_design runnel_chip

  # Annotate the chip's nets and each lane's nets below its instance
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $chip_spef] 1]
  read_spef $chip_spef
  foreach lane $lanes {
    read_spef -path $lane $lane_spef
  }
  sta::set_path_divider /

  # Count the lanes' inner drivers that no parasitics reached, which would mean a lane's parasitics were not read
  # Unconnected macro outputs and the drivers of the lanes' output ports, whose loads lie in the chip, are left out.
  file mkdir $out
  set annotation $out/${mode}_${corner}_unannotated.txt
  report_parasitic_annotation -report_unannotated > $annotation
  set lane_unannotated 0
  foreach line [split [read [set handle [open $annotation]]] "\n"] {
    set name [string trim $line]
    foreach lane $lanes {
      if {![string match "$lane/*" $name]} continue
      set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
      if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        incr lane_unannotated
      }
    }
  }
  close $handle
  puts "UNANNOTATED lanes $lane_unannotated, see $annotation"

  # Read the mode's constraints on the built tree
  set clock_tree_built 1
  read_sdc $sdc

  # Cut the pixel pads' paths into the lanes' scan inputs in functional mode
  # The mode's case analysis holds the scan enable low, so the scan flops behind those pins take their functional
  # data and never sample the pads. The chip's constraints bound these paths at the lanes' pins, where the lanes'
  # timing views keep the scan data checks without that condition. Here the flops are seen, so the cut is proven
  # instead: every end point behind the pins must be a scan data pin whose flop has its scan enable held low. An
  # antenna diode's pin also ends a path there, but a diode takes no data and has no timing check.
  if {$mode eq "func"} {
    set scan_pins [get_pins {u_core.u_vlane0/scan_in[*] u_core.u_vlane1/scan_in[*]}]
    set ends [get_fanout -from $scan_pins -endpoints_only -flat]
    set unproven 0
    set diodes 0
    foreach end $ends {
      if {[get_property [get_cells -of_objects $end] ref_name] eq "sg13g2_antennanp"} {
        incr diodes
        continue
      }
      set flop [get_full_name [get_cells -of_objects $end]]
      set enable [get_pins -quiet $flop/SCE]
      if {[get_property $end lib_pin_name] ne "SCD" || [llength $enable] == 0
          || [sta::pin_sim_logic_value $enable] ne "0"} {
        puts "SCAN_CUT not a scan data pin under a low scan enable: [get_full_name $end]"
        incr unproven
      }
    }
    puts "SCAN_CUT [llength $ends] end points behind the lanes' scan inputs, $unproven not proven, $diodes antenna diode pins"
    set_false_path -from [get_ports {pix_data[0] pix_data[1] pix_data[2] pix_data[3]}] -through $scan_pins
  }

  # Report the worst paths and the figures
  set report $out/${mode}_$corner.rpt
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 > $report
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 >> $report
  report_tns -max >> $report
  report_tns -min >> $report
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  puts [format "RESULT %s %s setup %.3f hold %.3f" $mode $corner $setup $hold]
  exit 0
}

# Check the inputs of every mode and corner
puts "flat_timing: chip and both lanes from the sign-off netlists and parasitics in $runs"
set missing {}
foreach mode $modes {
  foreach corner $corners {
    foreach file [inputs $corner $mode] {
      if {![file isfile $file] && $file ni $missing} {
        lappend missing $file
      }
    }
  }
}
if {[llength $missing]} {
  foreach file $missing {
    puts "  missing $file"
  }
  puts "FAIL flat_timing: cannot run: [llength $missing] inputs are missing (run signoff on both levels first)"
  exit 1
}

# Time each mode and corner, and hold every slack to zero
# Each runs in a session of its own, because a mode's constraints must be read into a fresh design.
file mkdir $out
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set failures {}
set figures {}
foreach mode $modes {
  foreach corner $corners {
    puts "  timing $mode at $corner"
    flush stdout
    set log $out/${mode}_$corner.log
    set status [catch {exec env FLAT_MODE=$mode FLAT_CORNER=$corner SIGNOFF_RUNS=$runs FLAT_OUT=$out \
      sta -no_splash -threads $threads -exit [info script] > $log 2>@1} message]
    set text [read [set handle [open $log]]]
    close $handle
    if {![regexp {RESULT \S+ \S+ setup (\S+) hold (\S+)} $text -> setup hold]} {
      puts "  [join [lrange [split [string trim $text] \n] end-4 end] "\n  "]"
      lappend failures "$mode $corner did not run (see $log)"
      continue
    }
    puts [format "  %-5s %-4s setup %8.3f ns, hold %8.3f ns" $mode $corner $setup $hold]
    foreach line [lsearch -all -inline [split $text "\n"] {Warning*}] {
      puts "    $line"
    }
    if {$mode eq "func" && ![regexp {SCAN_CUT (\d+) end points behind the lanes' scan inputs, (\d+) not proven, (\d+) antenna diode pins} \
        $text -> cut_ends unproven cut_diodes]} {
      lappend failures "$mode $corner: no proof of the cut into the lanes' scan inputs"
    } elseif {$mode eq "func" && ($cut_ends - $cut_diodes == 0 || $unproven > 0)} {
      lappend failures "$mode $corner: cut into the lanes' scan inputs not proven ($unproven of $cut_ends end points)"
    }
    if {![regexp {UNANNOTATED lanes (\d+)} $text -> lane_unannotated]} {
      lappend failures "$mode $corner: no count of the lanes' annotation"
    } elseif {$lane_unannotated > 0} {
      lappend failures "$mode $corner: $lane_unannotated lane drivers without parasitics"
    }
    lappend figures "$mode/$corner $setup/$hold"
    if {$setup < 0} {
      lappend failures "$mode $corner setup $setup ns"
    }
    if {$hold < 0} {
      lappend failures "$mode $corner hold $hold ns"
    }
  }
}
if {[llength $failures]} {
  puts "FAIL flat_timing: [join $failures {; }]"
  exit 1
}
puts "PASS flat_timing: worst setup/hold slack (ns) [join $figures {, }]"
exit 0
