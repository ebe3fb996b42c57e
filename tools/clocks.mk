# Clock insertion delay and skew at the port registers of a finished layout,
# reported by laypnr with flow/port_clock_report.tcl:
#
#   make -f tools/clocks.mk port-clocks [CLOCK_RESULTS=DIR CLOCK_RUNTIME=DIR CLOCK_OUT=DIR]
#   make -f tools/clocks.mk port-clocks-fault
#
# Each corner runs in a session of its own, ss with the kit's max extraction
# and ff with its min extraction of the last routed stage. The step fails when
# a session fails or its report does not end in PASS. port-clocks-fault cuts
# tx_in_valid from its register in a scratch copy of the database
# (tests/clock_report/break_port.tcl) and passes only if the report then fails
# with that port named.

CLOCK_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CLOCK_RESULTS ?= $(CLOCK_ROOT)/build/flow/results/sky130hd/marshwort_dpd/base
CLOCK_RUNTIME ?= $(CLOCK_ROOT)/build/flow/runtime
CLOCK_OUT ?= $(CLOCK_ROOT)/build/port_clocks/base
THREADS ?= 4
PDK_ROOT ?= /opt/pdk
CELL_LIB_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SRAM := sky130_sram_1kbyte_1rw1r_32x256_8
CLOCK_SDC := $(CLOCK_ROOT)/constraints/marshwort_dpd.sdc

# $(call clock_report,ODB,CORNER,EXTRACTION,OUT)
define clock_report
CLOCK_ODB=$(1) CLOCK_CORNER=$(2) CLOCK_CELL_LIB=$(CELL_LIB_DIR)/sky130_fd_sc_hd__$(2).lib \
	CLOCK_SRAM_LIB=$(CLOCK_RUNTIME)/$(SRAM).lib CLOCK_SPEF=$(CLOCK_RESULTS)/5_4_eco_$(3).spef CLOCK_SDC=$(CLOCK_SDC) \
	CLOCK_REPORT=$(4)/$(2).rpt CLOCK_DETAILS=$(4)/$(2)_registers.txt \
	laypnr -threads $(THREADS) -exit $(CLOCK_ROOT)/flow/port_clock_report.tcl > $(4)/$(2).log 2>&1
endef

.PHONY: port-clocks port-clocks-fault

port-clocks:
	rm -rf $(CLOCK_OUT)
	mkdir -p $(CLOCK_OUT)
	@status=0; \
	for corner in ss_100C_1v60:slow ff_n40C_1v95:fast; do \
		name=$${corner%%:*}; extraction=$${corner##*:}; \
		$(call clock_report,$(CLOCK_RESULTS)/6_final.odb,$${name},$${extraction},$(CLOCK_OUT)) || status=1; \
		if [ -f $(CLOCK_OUT)/$$name.rpt ]; then cat $(CLOCK_OUT)/$$name.rpt; \
		else echo "no report at $$name ($(CLOCK_OUT)/$$name.log)"; tail -5 $(CLOCK_OUT)/$$name.log; status=1; fi; \
		grep -qx "PORT CLOCK REPORT PASS" $(CLOCK_OUT)/$$name.rpt 2>/dev/null || status=1; \
		echo; \
	done; \
	exit $$status

port-clocks-fault:
	rm -rf $(CLOCK_OUT)/fault
	mkdir -p $(CLOCK_OUT)/fault
	BREAK_ODB=$(CLOCK_RESULTS)/6_final.odb BREAK_PORT=tx_in_valid BREAK_OUT=$(CLOCK_OUT)/fault/broken.odb \
		BREAK_LIBS="$(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(CLOCK_RUNTIME)/$(SRAM).lib" \
		laypnr -threads $(THREADS) -exit $(CLOCK_ROOT)/tests/clock_report/break_port.tcl > $(CLOCK_OUT)/fault/break.log 2>&1 \
		|| { tail -5 $(CLOCK_OUT)/fault/break.log; exit 1; }
	grep "break_port: cut" $(CLOCK_OUT)/fault/break.log
	@if $(call clock_report,$(CLOCK_OUT)/fault/broken.odb,ss_100C_1v60,slow,$(CLOCK_OUT)/fault); then \
		echo "port clock report passed on the faulty copy"; exit 1; fi; \
	if grep -qx "FAIL input port tx_in_valid reaches no register" $(CLOCK_OUT)/fault/ss_100C_1v60.rpt; then \
		grep "FAIL" $(CLOCK_OUT)/fault/ss_100C_1v60.rpt; echo "port clock report fails on the faulty copy, as it must"; \
	else echo "port clock report failed on the faulty copy without naming tx_in_valid"; exit 1; fi
