# Hand-off views of a finished layout, written by laypnr, and a hand-off SDC
# for each mode, written and checked by OpenSTA:
#
#   make -f tools/views.mk views [VIEW_RESULTS=DIR VIEW_RUNTIME=DIR VIEW_OUT=DIR VIEW_REVISION=NAME]
#   make -f tools/views.mk faults VIEW_BASE=DIR VIEW_ECO=DIR
#
# VIEW_RESULTS names the finished layout's results folder, VIEW_OUT the folder
# of the views, and work/ in it holds the logs and tables. The SPEF handed off
# is the last routed stage's extraction with the kit's max and min rules (the
# ones the slow and fast models use), not the flow's final SPEF, which the
# platform's own rules extract with less capacitance. The flow makes no
# typical extraction, so the views step extracts that stage with the kit's
# nominal rules for the tt model.

SHELL := /bin/bash
VIEW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
VIEW_RESULTS ?= $(VIEW_ROOT)/build/flow/results/sky130hd/marshwort_dpd/base
VIEW_RUNTIME ?= $(VIEW_ROOT)/build/flow/runtime
VIEW_OUT ?= $(VIEW_ROOT)/build/views/base
VIEW_REVISION ?= base
VIEW_NAME ?= marshwort_dpd
VIEW_WORK = $(VIEW_OUT)/work
THREADS ?= 4
PDK_ROOT ?= /opt/pdk
CELL_LIB_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
RULES_DIR := $(PDK_ROOT)/sky130A/libs.tech/openlane
SRAM := sky130_sram_1kbyte_1rw1r_32x256_8
BLOCK_SDC := $(VIEW_ROOT)/constraints/marshwort_dpd.sdc
MODES := func shift
STA := sta -no_init -no_splash -exit

# $(call timing_model,CORNER,SPEF,MORE_ENVIRONMENT)
define timing_model
VIEW_ODB=$(VIEW_RESULTS)/6_final.odb VIEW_CORNER=$(1) VIEW_CELL_LIB=$(CELL_LIB_DIR)/sky130_fd_sc_hd__$(1).lib \
	VIEW_SRAM_LIB=$(VIEW_RUNTIME)/$(SRAM).lib VIEW_SDC=$(BLOCK_SDC) VIEW_SPEF=$(2) VIEW_WORK=$(VIEW_WORK) \
	VIEW_LIB=$(VIEW_OUT)/$(VIEW_NAME)_$(1).lib $(3) \
	laypnr -threads $(THREADS) -exit $(VIEW_ROOT)/flow/write_views.tcl > $(VIEW_WORK)/views_$(1).log 2>&1 \
	|| { tail -20 $(VIEW_WORK)/views_$(1).log; exit 1; }
endef

# The hand-off SDCs are resolved, and both SDCs timed, at ss with the max
# extraction, on the handed-off netlist.
SS_LIBS = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(VIEW_RUNTIME)/$(SRAM).lib
DESIGN_AT_SS = $(VIEW_OUT)/$(VIEW_NAME).v $(VIEW_OUT)/$(VIEW_NAME)_max.spef

# $(call handoff_sdc,MODE)
define handoff_sdc
HANDOFF_NETLIST=$(VIEW_OUT)/$(VIEW_NAME).v HANDOFF_SPEF=$(VIEW_OUT)/$(VIEW_NAME)_max.spef HANDOFF_LIBS="$(SS_LIBS)" \
	HANDOFF_SDC=$(BLOCK_SDC) HANDOFF_MODE=$(1) HANDOFF_CORNER=ss_100C_1v60 HANDOFF_REVISION=$(VIEW_REVISION) \
	HANDOFF_OUT=$(VIEW_OUT)/$(VIEW_NAME)_$(1).sdc $(STA) $(VIEW_ROOT)/flow/write_handoff_sdc.tcl > $(VIEW_WORK)/handoff_$(1).log 2>&1
endef

# $(call port_slacks,SDC,MODE,TABLE)
define port_slacks
SLACK_NETLIST=$(VIEW_OUT)/$(VIEW_NAME).v SLACK_SPEF=$(VIEW_OUT)/$(VIEW_NAME)_max.spef SLACK_LIBS="$(SS_LIBS)" \
	SLACK_SDC=$(1) SLACK_MODE=$(2) SLACK_OUT=$(3).txt $(STA) $(VIEW_ROOT)/flow/port_slacks.tcl > $(3).log 2>&1
endef

.PHONY: views faults

views:
	rm -rf $(VIEW_OUT)
	mkdir -p $(VIEW_WORK)
	cp $(VIEW_RESULTS)/6_final.gds $(VIEW_OUT)/$(VIEW_NAME).gds
	cp $(VIEW_RESULTS)/5_4_eco_slow.spef $(VIEW_OUT)/$(VIEW_NAME)_max.spef
	cp $(VIEW_RESULTS)/5_4_eco_fast.spef $(VIEW_OUT)/$(VIEW_NAME)_min.spef
	EXTRACT_ODB=$(VIEW_RESULTS)/5_4_eco.odb EXTRACT_RULES=$(RULES_DIR)/rules.openrcx.sky130A.nom.calibre \
	EXTRACT_SPEF=$(VIEW_OUT)/$(VIEW_NAME)_typ.spef \
	laypnr -threads $(THREADS) -exit $(VIEW_ROOT)/flow/extract_typical.tcl > $(VIEW_WORK)/extract_typ.log 2>&1 \
	|| { tail -20 $(VIEW_WORK)/extract_typ.log; exit 1; }
	$(call timing_model,ss_100C_1v60,$(VIEW_OUT)/$(VIEW_NAME)_max.spef,\
		VIEW_LEF=$(VIEW_OUT)/$(VIEW_NAME).lef VIEW_NETLIST=$(VIEW_OUT)/$(VIEW_NAME).v VIEW_PG_NETLIST=$(VIEW_OUT)/$(VIEW_NAME).pg.v)
	$(call timing_model,tt_025C_1v80,$(VIEW_OUT)/$(VIEW_NAME)_typ.spef)
	$(call timing_model,ff_n40C_1v95,$(VIEW_OUT)/$(VIEW_NAME)_min.spef)
	@status=0; \
	for mode in $(MODES); do \
		( $(call handoff_sdc,$$mode) ) & \
		( $(call port_slacks,$(BLOCK_SDC),$$mode,$(VIEW_WORK)/slacks_block_$$mode) ) & \
	done; \
	wait; \
	for mode in $(MODES); do \
		tail -1 $(VIEW_WORK)/handoff_$$mode.log; \
		test -s $(VIEW_OUT)/$(VIEW_NAME)_$$mode.sdc || { cat $(VIEW_WORK)/handoff_$$mode.log; status=1; }; \
		( $(call port_slacks,$(VIEW_OUT)/$(VIEW_NAME)_$$mode.sdc,$$mode,$(VIEW_WORK)/slacks_handoff_$$mode) ) & \
	done; \
	wait; \
	for mode in $(MODES); do \
		python3 $(VIEW_ROOT)/flow/compare_port_slacks.py $(VIEW_WORK)/slacks_block_$$mode.txt \
			$(VIEW_WORK)/slacks_handoff_$$mode.txt $(VIEW_WORK)/slacks_handoff_$$mode.log "$(VIEW_REVISION) $$mode" \
			| tee $(VIEW_WORK)/compare_$$mode.txt; \
		[ $${PIPESTATUS[0]} -eq 0 ] || status=1; \
	done; \
	ls -la $(VIEW_OUT); \
	exit $$status

# Each comparison must fail on a doctored copy: the ECO LEF with one pin moved
# to another layer, and the base func SDC with one input budget raised.
VIEW_BASE ?= $(VIEW_ROOT)/build/views/base
VIEW_ECO ?= $(VIEW_ROOT)/build/views/eco

faults: VIEW_OUT = $(VIEW_BASE)
faults:
	rm -rf $(VIEW_WORK)/fault
	mkdir -p $(VIEW_WORK)/fault
	sed '/^  PIN tx_in_valid$$/,/^  END tx_in_valid$$/ s/^      LAYER met3 ;/      LAYER met2 ;/' $(VIEW_ECO)/$(VIEW_NAME).lef \
		> $(VIEW_WORK)/fault/doctored.lef
	@if python3 $(VIEW_ROOT)/flow/compare_lef.py $(VIEW_BASE)/$(VIEW_NAME).lef $(VIEW_WORK)/fault/doctored.lef; then \
		echo "LEF comparison passed on the doctored copy"; exit 1; fi; \
	echo "LEF comparison fails on the doctored copy, as it must"
	sed '/tx_in_valid/ s/-max 5.3 /-max 5.4 /' $(VIEW_OUT)/$(VIEW_NAME)_func.sdc > $(VIEW_WORK)/fault/doctored_func.sdc
	@if cmp -s $(VIEW_OUT)/$(VIEW_NAME)_func.sdc $(VIEW_WORK)/fault/doctored_func.sdc; then \
		echo "the doctored SDC is unchanged"; exit 1; fi
	$(call port_slacks,$(VIEW_WORK)/fault/doctored_func.sdc,func,$(VIEW_WORK)/fault/slacks_doctored)
	@if python3 $(VIEW_ROOT)/flow/compare_port_slacks.py $(VIEW_WORK)/slacks_block_func.txt \
		$(VIEW_WORK)/fault/slacks_doctored.txt $(VIEW_WORK)/fault/slacks_doctored.log "base func, doctored"; then \
		echo "port slack comparison passed on the doctored SDC"; exit 1; fi; \
	echo "port slack comparison fails on the doctored SDC, as it must"
