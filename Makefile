# Marshwort-DPD build targets. Tool commands live in the make includes under tools/.

SHELL := /bin/bash
FLOW := $(MAKE) --no-print-directory -f tools/flow.mk
SIM := $(MAKE) --no-print-directory -f tools/sim.mk
PROOF := $(MAKE) --no-print-directory -f tools/proof.mk
EQUIV := $(MAKE) --no-print-directory -f tools/equiv.mk
SCAN := $(MAKE) --no-print-directory -f tools/scan.mk
ECO := $(MAKE) --no-print-directory -f tools/eco.mk
VIEWS := $(MAKE) --no-print-directory -f tools/views.mk
CLOCKS := $(MAKE) --no-print-directory -f tools/clocks.mk
ECO_CONFIG := signoff/marshwort_dpd_eco.toml
CONFIG := signoff/marshwort_dpd.toml
RESULTS := build/flow/results/sky130hd/marshwort_dpd/base

.PHONY: views eco-rtl eco bench bench-fourstate xcheck loop-proof scan-shift netlist-xcheck synth floorplan place cts grt route finish \
	placed-def placed-equiv final-equiv port-clocks loop-timing check-floorplan check-final-floorplan function-checks early test signoff signoff-base signoff-eco handoff

# Simulation and proofs
bench:
	$(SIM) bench-verilator

bench-fourstate:
	$(SIM) bench-fourstate

xcheck:
	$(SIM) xcheck

loop-proof:
	$(PROOF) loop-proof

# Scan shift through every chain, and no control output unknown after reset, on a layout netlist
scan-shift netlist-xcheck:
	$(SCAN) $@

# The placed netlist against the RTL, and the final routed netlist against the RTL
placed-equiv:
	$(EQUIV) placed-equiv

final-equiv: finish
	$(EQUIV) placed-equiv EQUIV_STAGE=6_final EQUIV_DIR=$(CURDIR)/build/equiv_final

# Synthesis and layout stages
synth floorplan place cts grt route finish placed-def:
	$(FLOW) $@

check-floorplan: placed-def
	python3 flow/check_floorplan.py build/flow/3_place.def build/flow/reports/sky130hd/marshwort_dpd/base/utilization.rpt flow/config.mk

# The same targets on the final layouts of both revisions, since repair after
# routing and the ECO legalize cells again
check-final-floorplan: finish
	test -f build/eco/layout/results/sky130hd/marshwort_dpd/eco/6_final.def || { echo "no ECO layout: run make eco"; exit 1; }
	python3 flow/check_floorplan.py $(RESULTS)/6_final.def build/flow/reports/sky130hd/marshwort_dpd/base/utilization.rpt flow/config.mk
	python3 flow/check_floorplan.py build/eco/layout/results/sky130hd/marshwort_dpd/eco/6_final.def \
		build/flow/reports/sky130hd/marshwort_dpd/base/utilization.rpt flow/config.mk

# Sign-off groups that need only the sources
function-checks:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function

early: placed-def
	signoff run $(CONFIG) --early build/flow/3_place.def

# The landing test: sources, bench, the flow through global placement, the
# placed netlist against the RTL, constraints on the placed layout, and the
# floorplan and scan targets. Each step is counted, and the last line gives
# the totals.
test:
	@passed=0; failed=0; \
	for step in function-checks place placed-equiv early check-floorplan; do \
		echo "== $$step"; \
		if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); echo "step $$step passed"; \
		else failed=$$((failed + 1)); echo "step $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# The late change: patched sources and their checks, then the ECO on the routed database
eco-rtl:
	$(ECO) eco-rtl

eco: finish
	$(ECO) eco

# Clock insertion delay and skew at the port registers of both revisions, at
# ss and ff, then the same report on a copy with one port cut from its
# register, which must fail. The ECO revision's layout must already exist.
port-clocks: finish
	$(CLOCKS) port-clocks
	test -f build/eco/layout/results/sky130hd/marshwort_dpd/eco/6_final.odb || { echo "no ECO layout: run make eco"; exit 1; }
	$(CLOCKS) port-clocks CLOCK_RESULTS=$(CURDIR)/build/eco/layout/results/sky130hd/marshwort_dpd/eco \
		CLOCK_RUNTIME=$(CURDIR)/build/eco/flow/runtime CLOCK_OUT=$(CURDIR)/build/port_clocks/eco
	$(CLOCKS) port-clocks-fault

# Routed timing of the update loops and of the whole block, with sign-off's
# parasitics, at ss for setup and at ff for hold. It reads the SPEF and the
# report that signoff-base leaves, so it runs after that step and has no
# prerequisite that would rebuild the layout. The summary compares the worst
# slacks with sign-off's own.
LOOP_RESULTS ?= $(RESULTS)
LOOP_RUNTIME ?= build/flow/runtime
LOOP_SIGNOFF ?= build/signoff/marshwort_dpd
LOOP_OUT ?= build/loop_timing
LOOP_THREADS ?= 4
PDK_ROOT ?= /opt/pdk

# $(call loop_timing,CORNER,CHECK)
define loop_timing
LOOP_NETLIST=$(LOOP_RESULTS)/6_final.v LOOP_SPEF=$(LOOP_SIGNOFF)/parasitics/$(1).spef \
	LOOP_CELL_LIB=$(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$(1).lib \
	LOOP_SRAM_LIB=$(LOOP_RUNTIME)/sky130_sram_1kbyte_1rw1r_32x256_8.lib LOOP_SDC=constraints/marshwort_dpd.sdc \
	LOOP_CORNER=$(1) LOOP_CHECK=$(2) LOOP_REPORT=$(LOOP_OUT)/$(1).rpt LOOP_PATHS=$(LOOP_OUT)/$(1)_paths.rpt \
	sta -no_splash -threads $(LOOP_THREADS) -exit flow/loop_timing.tcl > $(LOOP_OUT)/$(1).log 2>&1 \
	|| { grep -v "^Warning" $(LOOP_OUT)/$(1).log | tail -5; exit 1; }
endef

loop-timing:
	rm -rf $(LOOP_OUT)
	mkdir -p $(LOOP_OUT)
	$(call loop_timing,ss_100C_1v60,setup)
	$(call loop_timing,ff_n40C_1v95,hold)
	python3 flow/loop_timing_table.py --setup $(LOOP_OUT)/ss_100C_1v60.rpt --hold $(LOOP_OUT)/ff_n40C_1v95.rpt \
		--signoff $(LOOP_SIGNOFF)/report.json --out $(LOOP_OUT)/summary.rst

# Hand-off views of both revisions, then the two LEFs against each other and
# both comparisons on doctored copies, which must fail. handoff alone writes
# them from finished layouts named by the VIEWS_* folders. The ECO revision's
# layout must already exist: make eco reruns the whole ECO, its proof included.
VIEWS_BASE_RESULTS ?= $(RESULTS)
VIEWS_BASE_RUNTIME ?= build/flow/runtime
VIEWS_ECO_RESULTS ?= build/eco/layout/results/sky130hd/marshwort_dpd/eco
VIEWS_ECO_RUNTIME ?= build/eco/flow/runtime

views: finish
	test -f $(VIEWS_ECO_RESULTS)/6_final.odb || { echo "no ECO layout: run make eco"; exit 1; }
	$(MAKE) --no-print-directory handoff

handoff:
	$(VIEWS) views VIEW_RESULTS=$(VIEWS_BASE_RESULTS) VIEW_RUNTIME=$(VIEWS_BASE_RUNTIME) VIEW_OUT=$(CURDIR)/build/views/base VIEW_REVISION=base
	$(VIEWS) views VIEW_RESULTS=$(VIEWS_ECO_RESULTS) VIEW_RUNTIME=$(VIEWS_ECO_RUNTIME) VIEW_OUT=$(CURDIR)/build/views/eco VIEW_REVISION=ECO
	python3 flow/compare_lef.py build/views/base/marshwort_dpd.lef build/views/eco/marshwort_dpd.lef
	$(VIEWS) faults VIEW_RUNTIME=$(VIEWS_BASE_RUNTIME) VIEW_BASE=$(CURDIR)/build/views/base VIEW_ECO=$(CURDIR)/build/views/eco

# Every level from a clean checkout to GDS, the ECO included, then the
# sign-off command on both revisions and the project's own checks. Every step
# runs, and the last line counts them.
SIGNOFF_STEPS = signoff-base loop-timing signoff-eco loop-proof eco-rtl bench-fourstate xcheck scan-shift netlist-xcheck final-equiv \
	port-clocks check-floorplan check-final-floorplan views

# SIGNOFF_ARGS=--record writes the figures of both revisions to runs/signoff.csv,
# after a change that moves them; without it the record check compares.
SIGNOFF_ARGS ?=

signoff-base: finish
	signoff run $(CONFIG) $(SIGNOFF_ARGS)

signoff-eco: eco
	signoff run $(ECO_CONFIG) $(SIGNOFF_ARGS)

signoff:
	@passed=0; failed=0; \
	for step in $(SIGNOFF_STEPS); do \
		echo "== $$step"; \
		if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); echo "step $$step passed"; \
		else failed=$$((failed + 1)); echo "step $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
