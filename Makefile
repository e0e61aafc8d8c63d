# Runnel-DWT build

THREADS := 8
BUILD := build
FLOW := flow
RTL_DIR ?= rtl
RTL_FILES = $(sort $(wildcard $(RTL_DIR)/*.sv))
PYTHON_EXE ?= python3

YOSYS := yosys
OPENROAD := openroad -no_splash -threads $(THREADS) -exit

export FLOW BUILD
.DEFAULT_GOAL := place-runnel

.PHONY: pictures synth-vlane place-vlane abstract-vlane synth-runnel place-runnel ci-flow check-floorplan-vlane check-floorplan-runnel FORCE
.PHONY: cts-vlane route-vlane gds-vlane cts-runnel route-runnel gds-runnel routed-pictures
FORCE:

# Content stamps
# A stamp holds the tool versions, the thread count and the hash of each input, and is rewritten only when
# that text changes. Stages depend on stamps, so they rerun on a change of content and never of date alone.
TOOL_VERSIONS := $(shell $(YOSYS) -V; openroad -version)

define stamp
	@mkdir -p $(@D)
	@{ echo "$(TOOL_VERSIONS) threads $(THREADS)"; sha256sum $(filter-out FORCE,$^); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "Inputs of $(basename $(@F)) changed"; fi
endef

# Stage runs
# $(call synthesize,LEVEL,TOP)
define synthesize
	LEVEL=$(1) TOP=$(2) OUT=$(@D) RTL_DIR=$(RTL_DIR) THREADS=$(THREADS) $(YOSYS) -q -l $(@D)/1_synth.log -c $(FLOW)/synth.tcl
endef

# $(call stage,LEVEL,TOP,SCRIPT,INPUT,LOG)
define stage
	LEVEL=$(1) TOP=$(2) OUT=$(@D) SDC=constraints/$(1)_func.sdc $(4) $(OPENROAD) -log $(@D)/$(5).log $(FLOW)/$(3).tcl
endef

# Kit views for the GDS
# The flow's KLayout technology is read where it is installed, and each level gets a run-time copy of it.
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
KLAYOUT_TECH := $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyt
KLAYOUT_PROPERTIES := $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp
CELL_LEFS := $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
CELL_GDS := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds
SRAM_2P := RM_IHPSG13_2P_256x32_c2_bm_bist
SRAM_1P := RM_IHPSG13_1P_256x64_c2_bm_bist

SYNTH_SCRIPTS := $(FLOW)/synth.tcl $(FLOW)/kit.tcl $(FLOW)/abc_delay.abc $(FLOW)/settings_grid.tcl
OPEN_SCRIPTS := $(FLOW)/open.tcl $(FLOW)/kit.tcl $(FLOW)/settings_grid.tcl $(FLOW)/load_tree.tcl

# Vertical lane
V := $(BUILD)/vlane
VLANE_OPEN := $(OPEN_SCRIPTS) $(FLOW)/settings_vlane.tcl constraints/vlane_func.sdc

synth-vlane: $(V)/1_synth.v
place-vlane: $(V)/6_detail_place.odb
abstract-vlane: $(V)/vlane.lef $(V)/vlane_slow.lib $(V)/vlane_fast.lib $(V)/vlane_typ.lib

$(V)/1_synth.stamp: $(RTL_FILES) $(SYNTH_SCRIPTS) $(FLOW)/settings_vlane.tcl FORCE
	$(stamp)
$(V)/1_synth.v: $(V)/1_synth.stamp
	$(call synthesize,vlane,vlane)

$(V)/2_floorplan.stamp: $(V)/1_synth.v $(VLANE_OPEN) $(FLOW)/floorplan_vlane.tcl $(FLOW)/pins_vlane.tcl FORCE
	$(stamp)
$(V)/2_floorplan.odb: $(V)/2_floorplan.stamp
	$(call stage,vlane,vlane,floorplan_vlane,INPUT_NETLIST=$(V)/1_synth.v,2_floorplan)

$(V)/3_tapcell.stamp: $(V)/2_floorplan.odb $(VLANE_OPEN) $(FLOW)/tapcell.tcl FORCE
	$(stamp)
$(V)/3_tapcell.odb: $(V)/3_tapcell.stamp
	$(call stage,vlane,vlane,tapcell,INPUT_DB=$(V)/2_floorplan.odb,3_tapcell)

$(V)/4_power_grid.stamp: $(V)/3_tapcell.odb $(VLANE_OPEN) $(FLOW)/pdn_vlane.tcl FORCE
	$(stamp)
$(V)/4_power_grid.odb: $(V)/4_power_grid.stamp
	$(call stage,vlane,vlane,pdn_vlane,INPUT_DB=$(V)/3_tapcell.odb,4_power_grid)

$(V)/5_global_place.stamp: $(V)/4_power_grid.odb $(VLANE_OPEN) $(FLOW)/global_place.tcl $(FLOW)/pins_vlane.tcl \
  $(FLOW)/ties.tcl $(FLOW)/scan_stitch.tcl $(FLOW)/pad_registers.tcl $(FLOW)/net_merge.tcl FORCE
	$(stamp)
$(V)/5_global_place.odb: $(V)/5_global_place.stamp
	$(call stage,vlane,vlane,global_place,INPUT_DB=$(V)/4_power_grid.odb,5_global_place)

$(V)/6_detail_place.stamp: $(V)/5_global_place.odb $(VLANE_OPEN) $(FLOW)/detail_place.tcl FORCE
	$(stamp)
$(V)/6_detail_place.odb: $(V)/6_detail_place.stamp
	$(call stage,vlane,vlane,detail_place,INPUT_DB=$(V)/5_global_place.odb,6_detail_place)

# Clock tree, repaired at both corners
cts-vlane: $(V)/7_cts.odb
route-vlane: $(V)/final.odb
gds-vlane: $(V)/final.gds

$(V)/7_cts.stamp: $(V)/6_detail_place.odb $(VLANE_OPEN) $(FLOW)/clock_tree.tcl $(FLOW)/clock_trunk.tcl $(FLOW)/clock_report.tcl $(FLOW)/clock_taps.tcl \
  $(FLOW)/repair.tcl FORCE
	$(stamp)
$(V)/7_cts.odb: $(V)/7_cts.stamp
	$(call stage,vlane,vlane,clock_tree,INPUT_DB=$(V)/6_detail_place.odb CORNERS="slow fast",7_cts)

# Hold repair in scan shift mode
$(V)/7_shift_hold.stamp: $(V)/7_cts.odb $(VLANE_OPEN) constraints/vlane_shift.sdc $(FLOW)/shift_hold.tcl $(FLOW)/repair.tcl FORCE
	$(stamp)
$(V)/7_shift_hold.odb: $(V)/7_shift_hold.stamp
	LEVEL=vlane TOP=vlane OUT=$(@D) SDC=constraints/vlane_shift.sdc INPUT_DB=$(V)/7_cts.odb CORNERS="slow fast" \
	  $(OPENROAD) -log $(@D)/7_shift_hold.log $(FLOW)/shift_hold.tcl

# Routing
$(V)/8_global_route.stamp: $(V)/7_shift_hold.odb $(VLANE_OPEN) $(FLOW)/global_route.tcl $(FLOW)/diodes.tcl $(FLOW)/repair.tcl FORCE
	$(stamp)
$(V)/8_global_route.odb: $(V)/8_global_route.stamp
	$(call stage,vlane,vlane,global_route,INPUT_DB=$(V)/7_shift_hold.odb CORNERS="slow fast",8_global_route)

$(V)/8_route.stamp: $(V)/8_global_route.odb $(VLANE_OPEN) $(FLOW)/detail_route.tcl FORCE
	$(stamp)
$(V)/8_route.odb: $(V)/8_route.stamp
	$(call stage,vlane,vlane,detail_route,INPUT_DB=$(V)/8_global_route.odb CORNERS="slow fast",8_route)

# Repair on the extracted routed wires
$(V)/8_route_spef.stamp: $(V)/8_route.odb $(VLANE_OPEN) $(FLOW)/extract.tcl FORCE
	$(stamp)
$(V)/8_route.spef: $(V)/8_route_spef.stamp
	$(call stage,vlane,vlane,extract,INPUT_DB=$(V)/8_route.odb SPEF=$@,8_route_extract)
$(V)/9_route_repair.stamp: $(V)/8_route.odb $(V)/8_route.spef $(VLANE_OPEN) $(FLOW)/route_repair.tcl $(FLOW)/clock_taps.tcl $(FLOW)/clock_report.tcl \
  $(FLOW)/routed_edit.tcl $(FLOW)/diodes.tcl $(FLOW)/repair.tcl FORCE
	$(stamp)
$(V)/9_route_repair.odb: $(V)/9_route_repair.stamp
	$(call stage,vlane,vlane,route_repair,INPUT_DB=$(V)/8_route.odb SPEF=$(V)/8_route.spef CORNERS="slow fast",9_route_repair)

# Final database, DEF, netlist and parasitics
$(V)/final.stamp: $(V)/9_route_repair.odb $(VLANE_OPEN) $(FLOW)/final.tcl $(FLOW)/clock_report.tcl FORCE
	$(stamp)
$(V)/final.odb: $(V)/final.stamp
	$(call stage,vlane,vlane,final,INPUT_DB=$(V)/9_route_repair.odb CORNERS="slow fast",final)

# Layout with the kit's cells and state memories, filled on the layers that the lane's abstract blocks at the chip
$(V)/gds.stamp: $(V)/final.odb $(FLOW)/gds.py $(FLOW)/fill.py FORCE
	$(stamp)
$(V)/final.gds: $(V)/gds.stamp
	$(PYTHON_EXE) $(FLOW)/gds.py --def $(V)/final.def --top vlane --tech $(KLAYOUT_TECH) --tech-copy $(V)/klayout.lyt \
	  --lef $(CELL_LEFS) $(KIT)/sg13g2_sram/lef/$(SRAM_2P).lef \
	  --gds $(CELL_GDS) $(KIT)/sg13g2_sram/gds/$(SRAM_2P).gds --out $(V)/merged.gds > $(V)/gds.log
	$(PYTHON_EXE) $(FLOW)/fill.py --gds $(V)/merged.gds --top vlane --out $@ --threads $(THREADS) \
	  --layers Activ Metal1 Metal2 Metal3 Metal4 Metal5 --keep-free "RM_IHPSG13_\w+=Metal1,Metal2,Metal3,Metal4" > $(V)/fill.log

# Lane abstract from the routed lane, each timing view in a session of its own
$(V)/abstract.stamp: $(V)/final.odb $(VLANE_OPEN) $(FLOW)/abstract.tcl FORCE
	$(stamp)
$(V)/vlane.lef: $(V)/abstract.stamp
	$(call stage,vlane,vlane,abstract,INPUT_DB=$(V)/final.odb VIEW=lef CORNER=slow,abstract_lef)
$(V)/vlane_%.lib: $(V)/abstract.stamp
	$(call stage,vlane,vlane,abstract,INPUT_DB=$(V)/final.odb VIEW=lib CORNER=$*,abstract_$*)

# Chip
R := $(BUILD)/runnel
RUNNEL_OPEN := $(OPEN_SCRIPTS) $(FLOW)/settings_runnel.tcl constraints/runnel_func.sdc $(V)/vlane.lef $(V)/vlane_slow.lib

synth-runnel: $(R)/1_synth.v
place-runnel: $(R)/6_detail_place.odb

$(R)/1_synth.stamp: $(RTL_FILES) $(SYNTH_SCRIPTS) $(FLOW)/settings_runnel.tcl $(V)/1_synth.v FORCE
	$(stamp)
$(R)/1_synth.v: $(R)/1_synth.stamp
	$(call synthesize,runnel,runnel_chip)

$(R)/2_floorplan.stamp: $(R)/1_synth.v $(V)/1_synth.v $(RUNNEL_OPEN) $(FLOW)/floorplan_runnel.tcl $(FLOW)/pads_runnel.tcl FORCE
	$(stamp)
$(R)/2_floorplan.odb: $(R)/2_floorplan.stamp
	$(call stage,runnel,runnel_chip,floorplan_runnel,INPUT_NETLIST=$(R)/1_synth.v,2_floorplan)

$(R)/3_tapcell.stamp: $(R)/2_floorplan.odb $(RUNNEL_OPEN) $(FLOW)/tapcell.tcl FORCE
	$(stamp)
$(R)/3_tapcell.odb: $(R)/3_tapcell.stamp
	$(call stage,runnel,runnel_chip,tapcell,INPUT_DB=$(R)/2_floorplan.odb,3_tapcell)

$(R)/4_power_grid.stamp: $(R)/3_tapcell.odb $(RUNNEL_OPEN) $(FLOW)/pdn_runnel.tcl $(FLOW)/pad_feeds.tcl FORCE
	$(stamp)
$(R)/4_power_grid.odb: $(R)/4_power_grid.stamp
	$(call stage,runnel,runnel_chip,pdn_runnel,INPUT_DB=$(R)/3_tapcell.odb,4_power_grid)

$(R)/5_global_place.stamp: $(R)/4_power_grid.odb $(RUNNEL_OPEN) $(FLOW)/global_place.tcl $(FLOW)/ties.tcl \
  $(FLOW)/scan_stitch.tcl $(FLOW)/pad_registers.tcl $(FLOW)/net_merge.tcl FORCE
	$(stamp)
$(R)/5_global_place.odb: $(R)/5_global_place.stamp
	$(call stage,runnel,runnel_chip,global_place,INPUT_DB=$(R)/4_power_grid.odb,5_global_place)

$(R)/6_detail_place.stamp: $(R)/5_global_place.odb $(RUNNEL_OPEN) $(FLOW)/detail_place.tcl $(FLOW)/pad_registers.tcl $(FLOW)/net_merge.tcl \
  $(FLOW)/pad_nets.tcl FORCE
	$(stamp)
$(R)/6_detail_place.odb: $(R)/6_detail_place.stamp
	$(call stage,runnel,runnel_chip,detail_place,INPUT_DB=$(R)/5_global_place.odb,6_detail_place)

# Output bus against its forwarded clock after each stage from the clock tree on, one corner a session
# A failing stage's output is renamed, so that the next make runs the stage again.
# $(call bus_timing,DATABASE,SPEF)
BUS_TIMING := $(FLOW)/bus_timing.tcl $(FLOW)/output_clock.tcl $(FLOW)/pad_registers.tcl $(FLOW)/net_merge.tcl $(FLOW)/clock_report.tcl
define bus_timing
	for corner in slow fast typ; do \
	  LEVEL=runnel TOP=runnel_chip OUT=$(@D) SDC=constraints/runnel_func.sdc INPUT_DB=$(1) CORNER=$$corner $(if $(2),SPEF=$(2)) \
	    $(OPENROAD) -log $(basename $@)_bus_$$corner.log $(FLOW)/bus_timing.tcl || { mv $@ $@.bus_failed; exit 1; }; \
	done
endef

# Clock tree, repaired at both corners
cts-runnel: $(R)/7_cts.odb
route-runnel: $(R)/final.odb
gds-runnel: $(R)/final.gds
RUNNEL_CORNERS := $(RUNNEL_OPEN) $(V)/vlane_fast.lib $(V)/vlane_typ.lib $(BUS_TIMING)

$(R)/7_cts.stamp: $(R)/6_detail_place.odb $(RUNNEL_CORNERS) $(FLOW)/clock_tree.tcl $(FLOW)/clock_trunk.tcl $(FLOW)/clock_report.tcl $(FLOW)/clock_taps.tcl \
  $(FLOW)/output_clock.tcl $(FLOW)/pad_registers.tcl $(FLOW)/net_merge.tcl $(FLOW)/buffer_chains.tcl $(FLOW)/repair.tcl FORCE
	$(stamp)
$(R)/7_cts.odb: $(R)/7_cts.stamp
	$(call stage,runnel,runnel_chip,clock_tree,INPUT_DB=$(R)/6_detail_place.odb CORNERS="slow fast",7_cts)
	$(call bus_timing,$@)

# Hold repair in scan shift mode
$(R)/7_shift_hold.stamp: $(R)/7_cts.odb $(RUNNEL_CORNERS) constraints/runnel_shift.sdc $(FLOW)/shift_hold.tcl $(FLOW)/repair.tcl FORCE
	$(stamp)
$(R)/7_shift_hold.odb: $(R)/7_shift_hold.stamp
	LEVEL=runnel TOP=runnel_chip OUT=$(@D) SDC=constraints/runnel_shift.sdc INPUT_DB=$(R)/7_cts.odb CORNERS="slow fast" \
	  $(OPENROAD) -log $(@D)/7_shift_hold.log $(FLOW)/shift_hold.tcl
	$(call bus_timing,$@)

# Routing
$(R)/8_global_route.stamp: $(R)/7_shift_hold.odb $(RUNNEL_CORNERS) $(FLOW)/global_route.tcl $(FLOW)/diodes.tcl $(FLOW)/buffer_chains.tcl \
  $(FLOW)/repair.tcl FORCE
	$(stamp)
$(R)/8_global_route.odb: $(R)/8_global_route.stamp
	$(call stage,runnel,runnel_chip,global_route,INPUT_DB=$(R)/7_shift_hold.odb CORNERS="slow fast",8_global_route)
	$(call bus_timing,$@)

$(R)/8_route.stamp: $(R)/8_global_route.odb $(RUNNEL_CORNERS) $(FLOW)/detail_route.tcl FORCE
	$(stamp)
$(R)/8_route.odb: $(R)/8_route.stamp
	$(call stage,runnel,runnel_chip,detail_route,INPUT_DB=$(R)/8_global_route.odb CORNERS="slow fast",8_route)

# Repair on the extracted routed wires
$(R)/8_route_spef.stamp: $(R)/8_route.odb $(RUNNEL_CORNERS) $(FLOW)/extract.tcl FORCE
	$(stamp)
$(R)/8_route.spef: $(R)/8_route_spef.stamp
	$(call stage,runnel,runnel_chip,extract,INPUT_DB=$(R)/8_route.odb SPEF=$@,8_route_extract)
	$(call bus_timing,$(R)/8_route.odb,$@)
$(R)/9_route_repair.stamp: $(R)/8_route.odb $(R)/8_route.spef $(RUNNEL_CORNERS) $(FLOW)/route_repair.tcl $(FLOW)/clock_taps.tcl $(FLOW)/routed_edit.tcl $(FLOW)/diodes.tcl \
  $(FLOW)/repair.tcl FORCE
	$(stamp)
$(R)/9_route_repair.odb: $(R)/9_route_repair.stamp
	$(call stage,runnel,runnel_chip,route_repair,INPUT_DB=$(R)/8_route.odb SPEF=$(R)/8_route.spef CORNERS="slow fast",9_route_repair)
	$(call bus_timing,$@,$(R)/9_route_repair.spef)

# Timing ECO on the routed wires, a round for the functional mode and then one for scan shift hold
# A round that still misses on its extracted wires asks for another pass from its own output, and the stage
# stops after the last pass. A failing stage's output is renamed, so that the next make runs the stage again.
# $(call eco_round,MODE,INPUT,SDC)
ECO_PASSES := 3
define eco_round
	rm -f $(basename $@).again
	for pass in $$(seq 1 $(ECO_PASSES)); do \
	  input=$$(if [ $$pass = 1 ]; then echo $(2); else echo $(basename $@); fi); \
	  LEVEL=runnel TOP=runnel_chip OUT=$(@D) SDC=$(3) INPUT_DB=$$input.odb SPEF=$$input.spef MODE=$(1) \
	    STAGE=$(basename $(@F)) PASS=$$pass PASSES=$(ECO_PASSES) CORNERS="slow fast" \
	    $(OPENROAD) -log $(basename $@)$$(if [ $$pass != 1 ]; then echo _pass$$pass; fi).log $(FLOW)/eco.tcl \
	    || { if [ -e $@ ]; then mv $@ $@.failed; fi; exit 1; }; \
	  if [ ! -e $(basename $@).again ]; then break; fi; \
	done
endef
$(R)/9_route_repair.spef: $(R)/9_route_repair.odb
$(R)/10_eco_func.spef: $(R)/10_eco_func.odb
$(R)/10_eco_func.stamp: $(R)/9_route_repair.odb $(R)/9_route_repair.spef $(RUNNEL_CORNERS) $(FLOW)/eco.tcl $(FLOW)/routed_edit.tcl $(FLOW)/diodes.tcl \
  $(FLOW)/repair.tcl FORCE
	$(stamp)
$(R)/10_eco_func.odb: $(R)/10_eco_func.stamp
	$(call eco_round,func,$(R)/9_route_repair,constraints/runnel_func.sdc)
	$(call bus_timing,$@,$(R)/10_eco_func.spef)
$(R)/10_eco.stamp: $(R)/10_eco_func.odb $(R)/10_eco_func.spef $(RUNNEL_CORNERS) constraints/runnel_shift.sdc $(FLOW)/eco.tcl $(FLOW)/routed_edit.tcl $(FLOW)/diodes.tcl \
  $(FLOW)/repair.tcl FORCE
	$(stamp)
$(R)/10_eco.odb: $(R)/10_eco.stamp
	$(call eco_round,shift,$(R)/10_eco_func,constraints/runnel_shift.sdc)
	$(call bus_timing,$@,$(R)/10_eco.spef)

# Final database, DEF, netlist and parasitics
$(R)/final.stamp: $(R)/10_eco.odb $(RUNNEL_CORNERS) $(FLOW)/final.tcl $(FLOW)/clock_report.tcl FORCE
	$(stamp)
$(R)/final.odb: $(R)/final.stamp
	$(call stage,runnel,runnel_chip,final,INPUT_DB=$(R)/10_eco.odb CORNERS="slow fast",final)
	$(call bus_timing,$@,$(R)/final.spef)

# Layout with the kit's cells, memories and pads and the routed lanes, then the seal ring, bond pads and fill
$(R)/gds.stamp: $(R)/final.odb $(V)/final.gds $(V)/vlane.lef $(V)/vlane_typ.lib $(FLOW)/gds.py $(FLOW)/finish_gds.py \
  $(FLOW)/fill.py $(FLOW)/settings_runnel.tcl FORCE
	$(stamp)
$(R)/final.gds: $(R)/gds.stamp
	$(PYTHON_EXE) $(FLOW)/gds.py --def $(R)/final.def --top runnel_chip --tech $(KLAYOUT_TECH) --tech-copy $(R)/klayout.lyt \
	  --lef $(CELL_LEFS) $(KIT)/sg13g2_sram/lef/$(SRAM_2P).lef $(KIT)/sg13g2_sram/lef/$(SRAM_1P).lef \
	    $(KIT)/sg13g2_io/lef/sg13g2_io.lef $(V)/vlane.lef \
	  --gds $(CELL_GDS) $(KIT)/sg13g2_sram/gds/$(SRAM_2P).gds $(KIT)/sg13g2_sram/gds/$(SRAM_1P).gds \
	    $(KIT)/sg13g2_io/gds/sg13g2_io.gds $(V)/final.gds --out $(R)/merged.gds > $(R)/gds.log
	$(PYTHON_EXE) $(FLOW)/finish_gds.py --gds $(R)/merged.gds --def $(R)/final.def --top runnel_chip \
	  --settings $(FLOW)/settings_runnel.tcl --out $(R)/sealed.gds > $(R)/finish_gds.log
	$(PYTHON_EXE) $(FLOW)/fill.py --gds $(R)/sealed.gds --top runnel_chip --out $@ --threads $(THREADS) --channels \
	  --keep-free "sg13g2_(IOPad\w+|Corner|Filler\d+)=Metal1,Metal3,Metal4,Metal5,TopMetal1,TopMetal2" \
	    "RM_IHPSG13_\w+=Metal1,Metal2,Metal3,Metal4" "vlane=Metal1,Metal2,Metal3,Metal4,Metal5" > $(R)/fill.log

# Supply feed points for the chip's sign-off configuration, from the routed chip
$(R)/power_sources.toml: $(R)/final.odb $(FLOW)/power_sources.tcl
	INPUT_DB=$(R)/final.odb OUT=$(R) $(OPENROAD) -log $(R)/power_sources.log $(FLOW)/power_sources.tcl

# Pad list from the routed chip
$(R)/pad_list.stamp: $(R)/final.odb $(FLOW)/pad_list.py FORCE
	$(stamp)
$(R)/pad_list.csv: $(R)/pad_list.stamp
	$(OPENROAD) -python $(FLOW)/pad_list.py $(R)/final.odb --csv $@ --text $(R)/pad_list.txt > $(R)/pad_list.log

# Chip abstract and timing views from the routed chip, each timing view in a session of its own
.PHONY: handoff
$(R)/handoff.stamp: $(R)/final.odb $(RUNNEL_CORNERS) $(V)/vlane_typ.lib $(FLOW)/handoff.tcl FORCE
	$(stamp)
$(R)/runnel_chip.lef: $(R)/handoff.stamp
	$(call stage,runnel,runnel_chip,handoff,INPUT_DB=$(R)/final.odb VIEW=lef CORNER=slow,handoff_lef)
$(R)/runnel_chip_%.lib: $(R)/handoff.stamp
	$(call stage,runnel,runnel_chip,handoff,INPUT_DB=$(R)/final.odb VIEW=lib CORNER=$*,handoff_$*)

# Hand-off views of each level, copied with a manifest of their names, sizes and checksums
# The kit's extraction rules hold one process corner. Each corner's SPEF is that extraction with its capacitance
# scaled as sign-off scales it (the kit's RC corners), in the unit line.
# Each level's views are then read back: the abstract and timing views in OpenROAD, the netlist in Yosys.
# $(call collect,FOLDER,FILES,TOP,EXTRA FILES,BLOCK VIEWS)
define collect
	rm -rf $(@D)
	mkdir -p $(@D)/blocks
	cp $(addprefix $(1)/,$(2)) $(4) $(@D)/
	for corner_scale in $(RC_SCALES); do sed '1,20s/^\*C_UNIT 1 PF$$/*C_UNIT '$${corner_scale#*:}' PF/' $(1)/final.spef \
	  > $(@D)/final_$${corner_scale%:*}.spef; done
	rm $(@D)/final.spef
	cd $(@D) && { echo "file size_bytes sha256"; for name in $$(ls -p | grep -v / | grep -v '^manifest'); do \
	  echo "$$name $$(stat -c %s $$name) $$(sha256sum $$name | cut -d ' ' -f 1)"; done; } > manifest.partial
	@echo "Collected $$(($$(wc -l < $(@D)/manifest.partial) - 1)) files in $(@D)"
	$(if $(5),cp $(5) $(@D)/blocks/,true)
	VIEWS=$(@D) TOP=$(3) $(OPENROAD) -log $(@D)/read_back.log $(FLOW)/read_back.tcl
	VIEWS=$(@D) TOP=$(3) $(YOSYS) -q -l $(@D)/read_back_netlist.log -c $(FLOW)/read_back_netlist.tcl
	mv $(@D)/manifest.partial $@
endef

HANDOFF := $(BUILD)/handoff
RC_SCALES := slow:1.12 typ:1 fast:0.88

# Hand off the mode SDCs and keep the flow's final.sdc back
# That file leaves the scan enable free for repair and, at the chip, cuts the output bus, which the flow's
# two-corner sessions cannot time.
VLANE_VIEWS := final.gds vlane.lef vlane_slow.lib vlane_typ.lib vlane_fast.lib final.v final.spef
RUNNEL_VIEWS := final.gds runnel_chip.lef runnel_chip_slow.lib runnel_chip_typ.lib runnel_chip_fast.lib \
  final.v final.spef pad_list.csv pad_list.txt

handoff: $(HANDOFF)/vlane/manifest.txt $(HANDOFF)/runnel/manifest.txt

$(HANDOFF)/vlane/manifest.txt: $(V)/final.odb $(V)/final.gds $(V)/vlane.lef $(V)/vlane_slow.lib $(V)/vlane_typ.lib \
  $(V)/vlane_fast.lib constraints/vlane_func.sdc constraints/vlane_shift.sdc $(FLOW)/read_back.tcl \
  $(FLOW)/read_back_netlist.tcl
	$(call collect,$(V),$(VLANE_VIEWS),vlane,constraints/vlane_func.sdc constraints/vlane_shift.sdc)

$(HANDOFF)/runnel/manifest.txt: $(R)/final.odb $(R)/final.gds $(R)/runnel_chip.lef $(R)/runnel_chip_slow.lib \
  $(R)/runnel_chip_typ.lib $(R)/runnel_chip_fast.lib $(R)/pad_list.csv constraints/runnel_func.sdc \
  constraints/runnel_shift.sdc $(FLOW)/read_back.tcl $(FLOW)/read_back_netlist.tcl
	$(call collect,$(R),$(RUNNEL_VIEWS),runnel_chip,constraints/runnel_func.sdc constraints/runnel_shift.sdc,\
	  $(V)/vlane_typ.lib)

# Pictures of the routed levels
%_layout.png: %.gds $(FLOW)/layout_picture.py
	$(PYTHON_EXE) $(FLOW)/layout_picture.py $< $(KLAYOUT_PROPERTIES) $@

routed-pictures: $(V)/merged_layout.png $(R)/merged_layout.png

# Continuous integration: the lane through global placement, held to its constraints and floorplan
ci-flow: $(V)/5_global_place.odb
	for mode in func shift; do \
	  LEVEL=vlane TOP=vlane OUT=$(V) SDC=constraints/vlane_$$mode.sdc INPUT_DB=$(V)/5_global_place.odb \
	    $(OPENROAD) -log $(V)/ci_checks_$$mode.log $(FLOW)/ci_checks.tcl || exit 1; \
	done
	LEVEL=vlane $(OPENROAD) -python $(FLOW)/check_floorplan.py --global-placement $(V)/5_global_place.odb

# Placement pictures
%.png: %.odb $(FLOW)/write_shapes.tcl $(FLOW)/picture.py
	INPUT_DB=$< OUTPUT_SHAPES=$*.shapes $(OPENROAD) $(FLOW)/write_shapes.tcl
	$(PYTHON_EXE) $(FLOW)/picture.py $*.shapes $@

pictures: $(V)/6_detail_place.png $(R)/6_detail_place.png

check-floorplan-vlane: $(V)/6_detail_place.odb
	LEVEL=vlane $(OPENROAD) -python $(FLOW)/check_floorplan.py $<

check-floorplan-runnel: $(R)/6_detail_place.odb
	LEVEL=runnel $(OPENROAD) -python $(FLOW)/check_floorplan.py $<

# Whole sign-off of each level, the lane first, with the figures of each run written to runs/signoff.csv
# The lane's sign-off runs beside the chip's layout on fewer cores, since the chip's checks read the lane's
# results. A lane that fails still lets the chip's layout and sign-off run, and the target then fails.
.PHONY: signoff signoff-vlane signoff-runnel
SIGNOFF_CORES := 8
SIGNOFF_LANE_CORES := 6
signoff:
	$(MAKE) -k -j 2 signoff-vlane SIGNOFF_CORES=$(SIGNOFF_LANE_CORES) $(R)/final.gds; lane=$$?; \
	  $(MAKE) signoff-runnel && [ $$lane -eq 0 ]

signoff-vlane: $(V)/final.gds $(V)/vlane.lef $(V)/vlane_slow.lib $(V)/vlane_typ.lib $(V)/vlane_fast.lib
	signoff run signoff/vlane.toml -j $(SIGNOFF_CORES) --record

signoff-runnel: $(R)/final.gds
	signoff run signoff/runnel.toml -j $(SIGNOFF_CORES) --record

# Checks of every landing
.PHONY: ci vectors model-tests
ci:
	bash scripts/ci.sh

# Testbench cases from the reference model
vectors:
	$(PYTHON_EXE) model/vectors.py

model-tests:
	python3 -m pytest -q tests

# Constant products of the horizontal lifting unit against the rounded product, for every operand
.PHONY: product-test
product-test:
	mkdir -p $(BUILD)/product_test
	verilator --binary --timing -Wno-fatal -j 4 --top-module hlift_product_tb -Mdir $(BUILD)/product_test -o tb \
	  tb/unit/hlift_product_tb.sv rtl/hlift_product.sv > $(BUILD)/product_test/build.log
	$(BUILD)/product_test/tb | tee $(BUILD)/product_test/run.log
	grep -q "^PASS hlift_product" $(BUILD)/product_test/run.log

# Unit benches of the assembler and output link, the pixel input and scheduler, and the horizontal unit,
# each test with a PASS or FAIL line
.PHONY: unit-benches
UNIT := $(BUILD)/unit
SRAM_MODELS := $(KIT)/sg13g2_sram/verilog
BACK_UNIT_FILES := tb/unit/back_unit_tb.sv rtl/vlane_pkg.sv rtl/sync_bits.sv rtl/async_fifo.sv rtl/ll_copy.sv \
  rtl/cb_asm.sv rtl/mem_1p_256x64.sv rtl/out_link.sv $(SRAM_MODELS)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
  $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
FRONT_UNIT_FILES := tb/unit/front_unit_tb.sv rtl/vlane_pkg.sv rtl/sync_bits.sv rtl/reset_sync.sv rtl/row_release.sv \
  rtl/pix_in.sv rtl/row_sched.sv rtl/ll_buf.sv rtl/error_flags.sv rtl/flag_events.sv rtl/mem_2p_256x32.sv \
  $(SRAM_MODELS)/RM_IHPSG13_2P_256x32_c2_bm_bist.v $(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
HLIFT_UNIT_FILES := tb/unit/hlift_unit_tb.sv rtl/vlane_pkg.sv rtl/hlift_product.sv rtl/hlift_predict.sv \
  rtl/hlift_update.sv rtl/hlift_scale.sv rtl/hlift.sv
BACK_UNIT_TESTS := one_level five_levels five_levels_64 level_change change_5_2 change_3_1 change_2_1 \
  change_5_1_h128 change_5_1_h256 change_5_3_1 long_hold hold_decrease hold_increase hold_copy out_reset
HLIFT_UNIT_CASES := lengths extremes closing idle mixed shortest reset

# Build one bench with Verilator on two threads
$(UNIT)/%/tb:
	@echo "unit-benches: build $*_unit_tb"
	@mkdir -p $(@D)
	verilator --binary --timing -Wno-fatal -j 2 --top-module $*_unit_tb -Mdir $(@D) -o tb $^ > $(@D)/build.log 2>&1 \
	  || { tail -n 20 $(@D)/build.log; exit 1; }

$(UNIT)/back/tb: $(BACK_UNIT_FILES)
$(UNIT)/front/tb: $(FRONT_UNIT_FILES)
$(UNIT)/hlift/tb: $(HLIFT_UNIT_FILES)

# Write the horizontal unit's cases from the reference model
$(UNIT)/hlift/vectors/lengths.count.hex: tb/unit/gen_hlift_vectors.py model/lifting.py
	@echo "unit-benches: write the horizontal unit's cases"
	python3 tb/unit/gen_hlift_vectors.py --out $(@D)

# Run one test and print its line. A test passes when the bench exits cleanly and prints BENCH PASS with no
# BENCH FAIL or Verilator error, which is the rule that sign-off applies to its bench runs.
# $(call unit_test,BENCH,TEST,PLUSARGS)
define unit_test
log=$(UNIT)/$(1)/$(2).log; \
if $(UNIT)/$(1)/tb $(3) > $$log 2>&1 && grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL\|%Error' $$log; then \
  echo "PASS $(1) $(2)"; \
else \
  echo "FAIL $(1) $(2), see $$log"; failed=$$((failed + 1)); \
fi;
endef

unit-benches: $(UNIT)/back/tb $(UNIT)/front/tb $(UNIT)/hlift/tb $(UNIT)/hlift/vectors/lengths.count.hex
	@failed=0; \
	$(foreach test,$(BACK_UNIT_TESTS),$(call unit_test,back,$(test),+test=$(test))) \
	$(call unit_test,front,phases,) \
	$(foreach case,$(HLIFT_UNIT_CASES),$(call unit_test,hlift,$(case),+vectors=$(UNIT)/hlift/vectors/$(case))) \
	echo "unit-benches: $$failed failed"; \
	[ $$failed -eq 0 ]

# Back-end bench on an assembler patched to drop one stripe more than a level count decrease allows, which the
# bench's drop bound must fail
.PHONY: back-drop-fault
back-drop-fault:
	bash tb/unit/back_drop_fault.sh $(UNIT)/back_drop_fault $(filter-out rtl/cb_asm.sv,$(BACK_UNIT_FILES))

# Bit 1 of the K product's level-3 sum row, forced to 1, against the fields that the scaling stage registers
.PHONY: row-bit-check
row-bit-check:
	bash scripts/row_bit_check.sh

# Row scheduler with its candidate close flag never reset, proved equal to the design from reset
.PHONY: row-sched-proof
row-sched-proof:
	$(PYTHON_EXE) scripts/row_sched_proof.py

# Lane control mutants that only the lane's unit bench kills, proved equal at the pins as the chip reads them
.PHONY: vlane-proof
vlane-proof:
	$(PYTHON_EXE) scripts/vlane_proof.py

# Random sequences of three frames on the chip testbench that sign-off builds, under a slow output clock, a
# duty-cycled hold and the rated clocks, which may drop stripes but no input row. With --draw short the
# sequences are of short frames at the rated clocks, each with its own gap, and may drop stripes only when
# their level count has decreased.
# RANDOM_FRAMES_FLAGS can set --cases, --seed, --jobs, --variants, --draw and --frames.
.PHONY: random-frames
RANDOM_FRAMES_FLAGS ?=
random-frames:
	$(PYTHON_EXE) scripts/random_frames.py $(RANDOM_FRAMES_FLAGS)

# Scan shift through every chain of the routed lane and chip
.PHONY: scan-shift
scan-shift: $(V)/final.odb $(R)/final.odb
	$(PYTHON_EXE) scripts/checks/scan_shift.py --runnel $(R)/final.odb --vlane $(V)/final.odb --out $(BUILD)/checks/scan

# Antenna stop of the routed stages, seen to fail on a lane net drawn over the ratio
.PHONY: antenna-stop
antenna-stop: $(V)/final.odb
	@mkdir -p $(BUILD)/checks/antenna_stop
	LEVEL=vlane TOP=vlane OUT=$(BUILD)/checks/antenna_stop SDC=constraints/vlane_func.sdc INPUT_DB=$(V)/final.odb \
	  $(OPENROAD) -log $(BUILD)/checks/antenna_stop/antenna_stop.log tests/cases/antenna_over_ratio.tcl

# Antenna ratios of each level's GDS with the metal and gates inside its macros, by a strict copy of the kit's
# deck that counts a diode or driver only from the metal that joins it
.PHONY: antenna-gds antenna-gds-stop
ANTENNA_GDS := $(BUILD)/checks/antenna_gds
antenna-gds: $(V)/final.gds $(R)/final.gds
	@failed=""; \
	$(PYTHON_EXE) $(CHECKS)/antenna_gds.py --gds $(V)/final.gds --top vlane --odb $(V)/final.odb \
	  --out $(ANTENNA_GDS)/vlane --threads $(THREADS) || failed="$$failed vlane"; \
	$(PYTHON_EXE) $(CHECKS)/antenna_gds.py --gds $(R)/final.gds --top runnel_chip --odb $(R)/final.odb \
	  --out $(ANTENNA_GDS)/runnel --threads $(THREADS) || failed="$$failed runnel"; \
	if [ -n "$$failed" ]; then echo "antenna-gds failed:$$failed"; exit 1; fi

# The same check on small layouts of an inverter with a long Metal2 wire on its input, which must fail without a
# diode and with a diode that only Metal3 joins, and pass with a diode that Metal2 joins
antenna-gds-stop:
	@mkdir -p $(ANTENNA_GDS)/cases
	$(PYTHON_EXE) tests/cases/antenna_gds/draw_cases.py --out $(ANTENNA_GDS)/cases
	@failed=""; \
	for case in short diode_metal2; do \
	  $(PYTHON_EXE) $(CHECKS)/antenna_gds.py --gds $(ANTENNA_GDS)/cases/$$case.gds --top antenna_case \
	    --out $(ANTENNA_GDS)/cases/$$case --threads 2 || failed="$$failed $$case"; \
	done; \
	for case in long diode_metal3; do \
	  $(PYTHON_EXE) $(CHECKS)/antenna_gds.py --gds $(ANTENNA_GDS)/cases/$$case.gds --top antenna_case \
	    --out $(ANTENNA_GDS)/cases/$$case --threads 2 --expect-fail || failed="$$failed $$case"; \
	done; \
	if [ -n "$$failed" ]; then echo "antenna-gds-stop: wrong result on:$$failed"; exit 1; fi; \
	echo "antenna-gds-stop: the check fails on both broken layouts and passes on both sound ones"

# Simultaneous switching of the output group, from the pad list of the routed chip, four ngspice runs at a time
# SSO_FLAGS can name the pad list's run (--run) and a document whose generated tables are replaced (--document).
.PHONY: sso bounce-stop
PAD_LIST ?= $(R)/pad_list.csv
SSO := $(BUILD)/sso
SSO_FLAGS ?=
sso: $(SSO)/sso.json
$(SSO)/sso.json: $(PAD_LIST) scripts/sso/simulate.py
	$(PYTHON_EXE) scripts/sso/simulate.py --pad-list $(PAD_LIST) --out $(SSO) --jobs 4 $(SSO_FLAGS)

# Output bounce check, seen to fail on the 30 mA output pads at the fast corner
bounce-stop:
	@mkdir -p $(BUILD)/checks/bounce_stop
	sed 's/sg13g2_IOPadOut16mA/sg13g2_IOPadOut30mA/' $(PAD_LIST) > $(BUILD)/checks/bounce_stop/pad_list_30mA.csv
	@$(PYTHON_EXE) $(CHECKS)/output_bounce.py --pad-list $(BUILD)/checks/bounce_stop/pad_list_30mA.csv \
	  --results $(SSO)/sso.json --corners fast > $(BUILD)/checks/bounce_stop/output_bounce.log; status=$$?; \
	  cat $(BUILD)/checks/bounce_stop/output_bounce.log; \
	  if [ $$status -ne 0 ] && grep -q "^FAIL output_bounce: .* over 0.4 V" $(BUILD)/checks/bounce_stop/output_bounce.log; then \
	    echo "bounce-stop: the check fails on the 30 mA pads over the budget, as it must"; \
	  else \
	    echo "bounce-stop: the check did not fail with its budget message on the 30 mA pads"; exit 1; \
	  fi

# Stop of the routed ECO round, seen on a round that cannot meet its mode
# The round runs once on the routed chip with one pass allowed and a 0.1 ns limit on the paths from the
# pix_data[0] pad, whose pad delay alone exceeds it. The target passes only if the round stops with its
# miss message.
ECO_STOP := $(BUILD)/checks/eco_stop
.PHONY: eco-stop
eco-stop: $(R)/9_route_repair.odb
	@rm -rf $(ECO_STOP)
	@mkdir -p $(ECO_STOP)
	{ cat constraints/runnel_func.sdc; echo 'set_max_delay 0.1 -from [get_ports {pix_data[0]}]'; } > $(ECO_STOP)/unmeetable.sdc
	@if LEVEL=runnel TOP=runnel_chip OUT=$(ECO_STOP) SDC=$(ECO_STOP)/unmeetable.sdc INPUT_DB=$(R)/9_route_repair.odb \
	    SPEF=$(R)/9_route_repair.spef MODE=func STAGE=10_eco_func PASS=1 PASSES=1 CORNERS="slow fast" \
	    $(OPENROAD) -log $(ECO_STOP)/eco.log $(FLOW)/eco.tcl > $(ECO_STOP)/eco.out 2>&1; then \
	  echo "eco-stop: the round went on with a miss"; exit 1; \
	fi
	@grep "misses after pass 1 of 1" $(ECO_STOP)/eco.out || { echo "eco-stop: the round stopped without its miss message"; exit 1; }
	@echo "eco-stop: the round stops on a miss after its last pass, as it must"

# Targets that sign-off does not measure, on the built databases
# Each check runs even when one before it fails, and the target fails if any did.
.PHONY: checks
CHECKS := scripts/checks
checks: $(SSO)/sso.json
	@failed=""; \
	$(PYTHON_EXE) $(CHECKS)/floorplan_targets.py || failed="$$failed floorplan_targets"; \
	$(PYTHON_EXE) $(CHECKS)/hold_buffers.py || failed="$$failed hold_buffers"; \
	$(PYTHON_EXE) $(CHECKS)/clock_tree.py || failed="$$failed clock_tree"; \
	$(PYTHON_EXE) $(CHECKS)/macro_clock_table.py || failed="$$failed macro_clock_table"; \
	$(PYTHON_EXE) $(CHECKS)/reset_sim.py || failed="$$failed reset_sim"; \
	$(PYTHON_EXE) $(CHECKS)/scan_shift.py --runnel $(R)/final.odb --vlane $(V)/final.odb || failed="$$failed scan_shift"; \
	sta -no_splash -exit $(CHECKS)/flat_timing.tcl || failed="$$failed flat_timing"; \
	$(MAKE) --no-print-directory antenna-stop || failed="$$failed antenna_stop"; \
	$(MAKE) --no-print-directory antenna-gds || failed="$$failed antenna_gds"; \
	$(MAKE) --no-print-directory antenna-gds-stop || failed="$$failed antenna_gds_stop"; \
	$(PYTHON_EXE) $(CHECKS)/output_bounce.py --pad-list $(PAD_LIST) --results $(SSO)/sso.json || failed="$$failed output_bounce"; \
	$(MAKE) --no-print-directory bounce-stop || failed="$$failed bounce_stop"; \
	if [ -n "$$failed" ]; then echo "checks failed:$$failed"; exit 1; fi; \
	echo "checks passed"
