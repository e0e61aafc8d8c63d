# IHP SG13G2 views
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# Standard cells
set tech_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
set stdcell_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set stdcell_slow $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set stdcell_fast $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set stdcell_typ $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib

# Pads, at the core supply of the cells' corners
set pad_lef $kit/sg13g2_io/lef/sg13g2_io.lef
set pad_slow $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
set pad_fast $kit/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
set pad_typ $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib

# SRAMs
proc sram_lef {name} {
  return $::kit/sg13g2_sram/lef/$name.lef
}

proc sram_lib {name corner} {
  set suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C typ typ_1p20V_25C} $corner]
  return $::kit/sg13g2_sram/lib/${name}_$suffix.lib
}

# Cells kept out of synthesis and repair
# Clock gates, latches, delay cells, tristates, the larger flops and the physical-only cells.
set dont_use_cells {
  sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1
  sg13g2_dllr_1 sg13g2_dllrq_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
  sg13g2_ebufn_* sg13g2_einvn_* sg13g2_dfrbp_1 sg13g2_dfrbp_2 sg13g2_dfrbpq_2 sg13g2_sdfbbp_1
  sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_2 sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
  sg13g2_tiehi sg13g2_tielo
}

# Flop and its scan twin
set flop_cell sg13g2_dfrbpq_1
set scan_flop_cell sg13g2_sdfrbpq_1

# Wire estimates per micron of Steiner length
# Measured on the first routed chips with the kit's extraction rules. Signal nets over 300 um read about
# 0.16 fF and 1 ohm a micron, with detours 0.168 fF. Clock nets read 0.155 fF and 1.2 to 2.7 ohm a micron,
# the higher figure on the short leaf nets. The technology LEF's figures for Metal2 to Metal5 give 0.09 fF
# and 0.515 ohm, which hid slew misses of up to 3 ns on long nets and made the routed clock tree 0.16 ns
# slower than its estimate.
set wire_resistance_kohm_per_um 1.0e-3
set wire_capacitance_pf_per_um 1.7e-4
set clock_wire_resistance_kohm_per_um 2.0e-3
set clock_wire_capacitance_pf_per_um 1.55e-4
