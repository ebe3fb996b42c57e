# Synthesis (gatesyn) and layout (laypnr through OpenROAD-flow-scripts) of marshwort_dpd
#
#   make -f tools/flow.mk synth | floorplan | place | cts | grt | route | finish
#
# Every stage keeps its database under $(FLOW_BUILD). A stage is redone only
# when the content of its own inputs changes, and the stages after it follow.

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
DESIGN := marshwort_dpd
FLOW_BUILD ?= $(PROJECT_ROOT)/build/flow
THREADS ?= 4
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow

SYNTH_EXE ?= gatesyn
PNR_EXE ?= $(shell command -v laypnr)

RUNTIME_DIR := $(FLOW_BUILD)/runtime
SYNTH_DIR := $(FLOW_BUILD)/synth
STAMP_DIR := $(FLOW_BUILD)/stamps
RESULTS := $(FLOW_BUILD)/results/sky130hd/$(DESIGN)/base
NETLIST := $(SYNTH_DIR)/$(DESIGN).v

CELL_LIB_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SRAM_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM := sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_LIB := $(RUNTIME_DIR)/$(SRAM).lib
SRAM_LEF := $(RUNTIME_DIR)/$(SRAM).lef

RTL_FILES ?= $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(PROJECT_ROOT)/design.json"))["files"]))'))
SDC := $(PROJECT_ROOT)/constraints/$(DESIGN).sdc
FLOW_SCRIPTS := $(PROJECT_ROOT)/flow

.PHONY: runtime synth floorplan place cts grt route eco finish placed-def FORCE
FORCE:

# Databases reached through the pattern rules below are results, never intermediate files
.SECONDARY:

# Run-time copies of the SRAM views
# The Liberty loses its 0.04 ns limit on the address and mask pins, and every
# input pin of the LEF gets an antenna gate area, so the router protects it.
$(SRAM_LIB): $(SRAM_DIR)/lib/$(SRAM)_TT_1p8V_25C.lib
	mkdir -p $(dir $@)
	sed '/max_transition *: *0.04;/d' $< > $@

$(SRAM_LEF): $(SRAM_DIR)/lef/$(SRAM).lef
	mkdir -p $(dir $@)
	awk '/^ *PIN /{pin=1} /DIRECTION INPUT/{if (pin) {print; print "      ANTENNAGATEAREA 0.06 ;"; pin=0; next}} /^ *END /{pin=0} {print}' $< > $@

runtime: $(SRAM_LIB) $(SRAM_LEF)

# Content stamps: the stamp's time moves only when the hash of its inputs does.
# A changed stage also removes its database, so the layout restarts there.
define content_stamp
$(STAMP_DIR)/$(1).md5: FORCE
	@mkdir -p $(STAMP_DIR)
	@md5sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; $(if $(3),rm -f $(RESULTS)/$(3);) echo "$(1): inputs changed"; fi
endef

$(eval $(call content_stamp,synth,$(RTL_FILES) $(SDC) $(PROJECT_ROOT)/tools/synth.tcl $(SRAM_LIB) $(SRAM_LEF)))
$(eval $(call content_stamp,floorplan,$(PROJECT_ROOT)/flow/config.mk $(FLOW_SCRIPTS)/core_size.tcl $(FLOW_SCRIPTS)/post_floorplan.tcl $(FLOW_SCRIPTS)/scan_replace.tcl $(FLOW_SCRIPTS)/report_utilization.tcl $(FLOW_SCRIPTS)/floorplan_util.tcl $(FLOW_SCRIPTS)/routing_layers.tcl,2_1_floorplan.odb))
$(eval $(call content_stamp,macros,$(FLOW_SCRIPTS)/macro_place.tcl,2_2_floorplan_macro.odb))
$(eval $(call content_stamp,tapcell,$(FLOW_SCRIPTS)/tapcell.tcl,2_3_floorplan_tapcell.odb))
$(eval $(call content_stamp,pdn,$(FLOW_SCRIPTS)/pdn.tcl $(FLOW_SCRIPTS)/supply_pins.tcl,2_4_floorplan_pdn.odb))
$(eval $(call content_stamp,place,$(FLOW_SCRIPTS)/placement_regions.tcl $(FLOW_SCRIPTS)/release_regions.tcl $(FLOW_SCRIPTS)/scan_stitch.tcl $(FLOW_SCRIPTS)/pins.tcl $(FLOW_SCRIPTS)/channel_blockages.tcl $(FLOW_SCRIPTS)/placement_padding.tcl $(FLOW_SCRIPTS)/port_buffers.tcl,3_1_place_gp_skip_io.odb))
$(eval $(call content_stamp,cts,$(FLOW_SCRIPTS)/post_cts.tcl,4_1_cts.odb))
$(eval $(call content_stamp,grt,$(FLOW_SCRIPTS)/global_route_setup.tcl $(FLOW_SCRIPTS)/antenna.tcl,5_1_grt.odb))

STAMPS := $(addprefix $(STAMP_DIR)/,floorplan.md5 macros.md5 tapcell.md5 pdn.md5 place.md5 cts.md5 grt.md5)

# Synthesis
$(NETLIST): $(STAMP_DIR)/synth.md5
	mkdir -p $(SYNTH_DIR)
	DESIGN_NAME=$(DESIGN) SYNTH_THREADS=$(THREADS) \
	SYNTH_LIBS="$(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIB)" \
	SYNTH_TECH_LEF="$(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef" \
	SYNTH_LEF="$(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(SRAM_LEF)" \
	SYNTH_FILES="$(RTL_FILES)" SYNTH_SDC=$(SDC) SIGNOFF_MODE=layout \
	$(SYNTH_EXE) $(PROJECT_ROOT)/tools/synth.tcl $(SYNTH_DIR) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	grep -E "FLOW-040|Chip area|^wns|^tns" $(SYNTH_DIR)/synth.log || true

synth: runtime $(NETLIST)

# The netlist enters the layout flow as its synthesis result, copied only when
# its content changed, so that the flow's own time stamps restart from there.
$(RESULTS)/1_2_yosys.v: $(NETLIST) $(SDC)
	mkdir -p $(RESULTS)
	cmp -s $(NETLIST) $@ || cp $(NETLIST) $@
	cmp -s $(SDC) $(RESULTS)/1_2_yosys.sdc || cp $(SDC) $(RESULTS)/1_2_yosys.sdc

# Layout
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PROJECT_ROOT)/flow/config.mk \
	PROJECT_ROOT=$(PROJECT_ROOT) RUNTIME_DIR=$(RUNTIME_DIR) \
	WORK_HOME=$(FLOW_BUILD) FLOW_HOME=$(FLOW_HOME) \
	OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS) OPENROAD_NUM_THREADS=$(THREADS) \
	SYNTH_NETLIST_FILES=$(NETLIST) \
	-o $(RESULTS)/1_1_yosys_canonicalize.rtlil

floorplan: runtime $(RESULTS)/1_2_yosys.v $(STAMPS)
	$(ORFS) floorplan

place: floorplan
	$(ORFS) place

cts: place
	$(ORFS) cts

grt: cts
	$(ORFS) $(RESULTS)/5_1_grt.odb

route: grt
	$(ORFS) route

# Repair on the routed database with the kit's extraction. The repaired
# database takes the place of the routed one, so that finishing starts from it.
$(RESULTS)/5_3_fillcell_slow.spef: $(RESULTS)/5_3_fillcell.odb $(FLOW_SCRIPTS)/extract_spef.tcl
	EXTRACT_STAGE=5_3_fillcell $(ORFS) run RUN_SCRIPT=$(FLOW_SCRIPTS)/extract_spef.tcl > $(FLOW_BUILD)/extract_5_3_fillcell.log 2>&1 \
	  || (tail -20 $(FLOW_BUILD)/extract_5_3_fillcell.log; exit 1)

$(RESULTS)/5_4_eco.odb: $(RESULTS)/5_3_fillcell_slow.spef $(FLOW_SCRIPTS)/eco_repair.tcl
	$(ORFS) run RUN_SCRIPT=$(FLOW_SCRIPTS)/eco_repair.tcl > $(FLOW_BUILD)/eco_repair.log 2>&1 \
	  || (tail -20 $(FLOW_BUILD)/eco_repair.log; exit 1)
	cp $@ $(RESULTS)/5_route.odb
	EXTRACT_STAGE=5_4_eco $(ORFS) run RUN_SCRIPT=$(FLOW_SCRIPTS)/extract_spef.tcl > $(FLOW_BUILD)/extract_5_4_eco.log 2>&1 \
	  || (tail -20 $(FLOW_BUILD)/extract_5_4_eco.log; exit 1)
	grep -E "setup wns|violat" $(FLOW_BUILD)/extract_5_3_fillcell.log $(FLOW_BUILD)/extract_5_4_eco.log || true

eco: route
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(RESULTS)/5_4_eco.odb

# The final GDS takes the kit's fill layers and has its pins on datatype 20 too
finish: eco
	$(ORFS) finish
	python3 $(FLOW_SCRIPTS)/gds_layers.py $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
	  $(RESULTS)/6_1_merged.gds $(RESULTS)/6_final.gds > $(FLOW_BUILD)/gds_layers.log

# DEF of a saved stage, for pictures and the early sign-off check
$(FLOW_BUILD)/%.def: $(RESULTS)/%.odb
	echo 'read_db $<; write_def $@' > $(FLOW_BUILD)/write_def.tcl
	$(PNR_EXE) -exit $(FLOW_BUILD)/write_def.tcl > $(FLOW_BUILD)/write_def.log 2>&1

placed-def: $(FLOW_BUILD)/3_place.def

# Pictures of a saved stage, drawn by OpenROAD from its DEF: the cells, and
# the heat map of estimated congestion
IMAGE_LEFS = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
	$(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(SRAM_LEF)

$(FLOW_BUILD)/%.png: $(FLOW_BUILD)/%.def
	IMAGE_LEFS="$(IMAGE_LEFS)" IMAGE_DEF=$< IMAGE_PNG=$@ IMAGE_HEATMAP= QT_QPA_PLATFORM=offscreen \
	  openroad -threads $(THREADS) -exit $(FLOW_SCRIPTS)/save_image.tcl > $(FLOW_BUILD)/image.log 2>&1
	IMAGE_LEFS="$(IMAGE_LEFS)" IMAGE_DEF=$< IMAGE_PNG=$(@:.png=_congestion.png) \
	  IMAGE_HEATMAP="Estimated Congestion (RUDY)" QT_QPA_PLATFORM=offscreen \
	  openroad -threads $(THREADS) -exit $(FLOW_SCRIPTS)/save_image.tcl >> $(FLOW_BUILD)/image.log 2>&1

# Channel crossings of the global route, by unit
$(FLOW_BUILD)/crossings.txt: $(FLOW_BUILD)/5_1_grt.def
	python3 $(FLOW_SCRIPTS)/channel_crossings.py $< $(RESULTS)/route.guide $@

# Timing of a saved stage at both corners, as reports/.../timing_STAGE.rpt
timing-%: $(RESULTS)/%.odb
	TIMING_STAGE=$* DESIGN_SDC=$(SDC) $(ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/report_timing.tcl > $(FLOW_BUILD)/timing_$*.log 2>&1 \
	  || (tail -20 $(FLOW_BUILD)/timing_$*.log; exit 1)
	head -2 $(FLOW_BUILD)/reports/sky130hd/$(DESIGN)/base/timing_$*.rpt
