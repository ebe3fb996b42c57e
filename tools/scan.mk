# Scan shift and four-state reset checks of a layout netlist, in Poppy
#
#   make -f tools/scan.mk scan-shift NETLIST=path       trace the chains, then shift through all eight
#   make -f tools/scan.mk netlist-xcheck NETLIST=path   no control output unknown after reset
#
# NETLIST defaults to the final layout. A netlist under build/scan named after
# a stage (build/scan/3_place.v) is written by laypnr from a copy of that
# stage's database, so the flow's own folder is only read.

SCAN_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SCAN_BUILD ?= $(SCAN_ROOT)/build/scan
FLOW_RESULTS ?= $(SCAN_ROOT)/build/flow/results/sky130hd/marshwort_dpd/base
PDK_ROOT ?= /opt/pdk
THREADS ?= 4

NETLIST ?= $(SCAN_BUILD)/6_final.v
NETLIST_PATH := $(abspath $(NETLIST))
RUN_DIR := $(SCAN_BUILD)/$(basename $(notdir $(NETLIST_PATH)))

KIT_VERILOG := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
KIT_MODELS := $(KIT_VERILOG)/primitives.v $(KIT_VERILOG)/sky130_fd_sc_hd.v
SRAM_MODEL := $(SCAN_ROOT)/tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv
TESTS := $(SCAN_ROOT)/tests/scan

# Four states, no timing, every flop starting unknown
POPPY = poppy sim -DFUNCTIONAL -DUNIT_DELAY= -nospecify --threads $(THREADS) --build-threads $(THREADS) \
	$(KIT_MODELS) $(SRAM_MODEL) $(NETLIST_PATH)

.PHONY: scan-shift netlist-xcheck
.SECONDARY:

$(SCAN_BUILD)/%.odb: $(FLOW_RESULTS)/%.odb
	mkdir -p $(SCAN_BUILD)
	cp $< $@

$(SCAN_BUILD)/%.v: $(SCAN_BUILD)/%.odb
	echo 'read_db $<; write_verilog $@' > $(SCAN_BUILD)/write_$*.tcl
	laypnr -threads $(THREADS) -exit $(SCAN_BUILD)/write_$*.tcl > $(SCAN_BUILD)/write_$*.log 2>&1 \
	  || (tail -5 $(SCAN_BUILD)/write_$*.log; rm -f $@; exit 1)

scan-shift: $(NETLIST_PATH)
	mkdir -p $(RUN_DIR)/shift
	rm -f $(RUN_DIR)/chains.txt
	python3 $(TESTS)/scan_chains.py $(NETLIST_PATH) --chains $(RUN_DIR)/chains.txt > $(RUN_DIR)/chains.log 2>&1; \
		status=$$?; cat $(RUN_DIR)/chains.log; \
		[ $$status -eq 0 ] && grep -qx "SCAN TRACE PASS" $(RUN_DIR)/chains.log
	cd $(RUN_DIR)/shift && /usr/bin/time -f "simulator: %e s, %M kB" $(POPPY) --top scan_shift_tb \
		$(TESTS)/scan_shift_tb.sv +chains=$(RUN_DIR)/chains.txt > shift.log 2>&1; \
		status=$$?; grep -v "warning" shift.log | tail -n 16; \
		[ $$status -eq 0 ] && grep -qx "SCAN SHIFT PASS" shift.log

netlist-xcheck: $(NETLIST_PATH)
	mkdir -p $(RUN_DIR)/xcheck
	cd $(RUN_DIR)/xcheck && /usr/bin/time -f "simulator: %e s, %M kB" $(POPPY) --top netlist_xcheck_tb \
		$(TESTS)/netlist_xcheck_tb.sv > xcheck.log 2>&1; \
		status=$$?; grep -v "warning" xcheck.log | tail -n 12; \
		[ $$status -eq 0 ] && grep -q "^NETLIST XCHECK PASS" xcheck.log
