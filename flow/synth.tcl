# Synthesis of one level
yosys -import

set level $::env(LEVEL)
set top $::env(TOP)
set out $::env(OUT)
source $::env(FLOW)/settings_$level.tcl
source $::env(FLOW)/kit.tcl

# Read the kit's cells, SRAMs and pads as black boxes
read_liberty -lib $stdcell_slow
foreach name $sram_masters {
  read_liberty -lib [sram_lib $name slow]
}
if {$has_pads} {
  read_liberty -lib $pad_slow
  lappend dont_use_cells sg13g2_IOPad*
}

# Read each hardened partition's ports from its own netlist
foreach block $hardened_blocks {
  read_verilog -lib $::env(BUILD)/$block/1_synth.v
}

# Read the RTL, with the packages first and each module found in the file of its name
# A hardened partition's own files are left out, so that its netlist's black box stands in for it.
set rtl_dir $::env(RTL_DIR)
set packages [lsort [glob -nocomplain $rtl_dir/*_pkg.sv]]
if {[llength $hardened_blocks]} {
  set sources {}
  foreach file [lsort [glob $rtl_dir/*.sv]] {
    set name [file rootname [file tail $file]]
    set owned 0
    foreach block $hardened_blocks {
      if {$name eq $block || ([string match ${block}_* $name] && ![string match *_pkg $name])} {
        set owned 1
      }
    }
    if {!$owned && $file ni $packages} {
      lappend sources $file
    }
  }
  read_slang --threads $::env(THREADS) --top $top {*}$packages {*}$sources
} else {
  read_slang --threads $::env(THREADS) --top $top -y $rtl_dir --libext .sv {*}$packages $rtl_dir/$top.sv
}
hierarchy -check -top $top

# Drop simulation checks
chformal -remove
delete {t:$print}

# Elaborate and map to generic gates
# No clock gates are inferred. The kit's gate without a test enable (sg13g2_lgcp_1) would stop the scan chains,
# the binding paths are the SRAM reads, which gating does not shorten, and gated branches would spend the skew
# budget that the SRAM clock taps need.
# Build adders with the carry network that a level names, Yosys's Brent-Kung network otherwise
set synth_args {}
if {[info exists adder_carry_map]} {
  lappend synth_args -extra-map +/choices/$adder_carry_map.v
}
synth -top $top -flatten -booth -noabc {*}$synth_args
opt -purge

# Map flops to the reset flop that has a scan twin
set dont_use_args {}
foreach cell $dont_use_cells {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $stdcell_slow {*}$dont_use_args
opt

# Map logic for delay at the core clock period
setundef -zero
set period_ps [expr {int($synth_period_ns * 1000)}]
set abc_in [open $::env(FLOW)/abc_delay.abc]
set abc_script [string map [list "{D}" $period_ps] [read $abc_in]]
close $abc_in
set abc_out [open $out/abc.script w]
puts -nonewline $abc_out $abc_script
close $abc_out
abc -liberty $stdcell_slow -script $out/abc.script {*}$dont_use_args
opt_clean -purge

# Swap every flop for its scan twin
# The scan input is tied to the scan enable until the placed chains are stitched, so that no tie cell is needed.
set enable [string trim [tee -q -s result.string select -list {*}$scan_enable_select]]
if {[llength [split $enable "\n"]] != 1 || ![string match */* $enable]} {
  error "The scan enable selection names [llength [split $enable "\n"]] wires: $enable"
}
set enable [string range $enable [expr {[string first / $enable] + 1}] end]
set flops [split [string trim [tee -q -s result.string select -list t:$flop_cell]] "\n"]
chtype -set $scan_flop_cell t:$flop_cell
foreach flop $flops {
  if {$flop eq ""} continue
  set cell [string range $flop [expr {[string first / $flop] + 1}] end]
  connect -port $cell SCE $enable
  connect -port $cell SCD $enable
}
log "Swapped [llength $flops] flops for $scan_flop_cell, scan enable $enable"

# Tie constants and split buses for the placer
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
splitnets
insbuf -buf sg13g2_buf_1 A X
opt_clean -purge

# Check and report
tee -o $out/1_synth_check.rpt check -mapped
tee -o $out/1_synth_stat.rpt stat -liberty $stdcell_slow {*}[concat {*}[lmap name $sram_masters {list -liberty [sram_lib $name slow]}]]
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
