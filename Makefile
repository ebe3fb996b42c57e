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
	placed-def placed-equiv final-equiv density port-clocks check-floorplan function-checks early test signoff signoff-base signoff-eco handoff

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

# Metal density of both revisions' GDS by the kit's density deck. It reads the
# GDS that finish and eco wrote, and fails where one is missing.
density:
	python3 flow/check_density.py $(RESULTS)/6_final.gds marshwort_dpd build/density/base
	python3 flow/check_density.py build/eco/layout/results/sky130hd/marshwort_dpd/eco/6_final.gds marshwort_dpd build/density/eco

# Clock insertion delay and skew at the port registers of both revisions, at
# ss and ff, then the same report on a copy with one port cut from its
# register, which must fail. The ECO revision's layout must already exist.
port-clocks: finish
	$(CLOCKS) port-clocks
	test -f build/eco/layout/results/sky130hd/marshwort_dpd/eco/6_final.odb || { echo "no ECO layout: run make eco"; exit 1; }
	$(CLOCKS) port-clocks CLOCK_RESULTS=$(CURDIR)/build/eco/layout/results/sky130hd/marshwort_dpd/eco \
		CLOCK_RUNTIME=$(CURDIR)/build/eco/flow/runtime CLOCK_OUT=$(CURDIR)/build/port_clocks/eco
	$(CLOCKS) port-clocks-fault

# Hand-off views of both revisions, then the two LEFs against each other and
# both comparisons on doctored copies, which must fail. handoff alone writes
# them from finished layouts named by the VIEWS_* folders.
VIEWS_BASE_RESULTS ?= $(RESULTS)
VIEWS_BASE_RUNTIME ?= build/flow/runtime
VIEWS_ECO_RESULTS ?= build/eco/layout/results/sky130hd/marshwort_dpd/eco
VIEWS_ECO_RUNTIME ?= build/eco/flow/runtime

views: finish eco
	$(MAKE) --no-print-directory handoff

handoff:
	$(VIEWS) views VIEW_RESULTS=$(VIEWS_BASE_RESULTS) VIEW_RUNTIME=$(VIEWS_BASE_RUNTIME) VIEW_OUT=$(CURDIR)/build/views/base VIEW_REVISION=base
	$(VIEWS) views VIEW_RESULTS=$(VIEWS_ECO_RESULTS) VIEW_RUNTIME=$(VIEWS_ECO_RUNTIME) VIEW_OUT=$(CURDIR)/build/views/eco VIEW_REVISION=ECO
	python3 flow/compare_lef.py build/views/base/marshwort_dpd.lef build/views/eco/marshwort_dpd.lef
	$(VIEWS) faults VIEW_RUNTIME=$(VIEWS_BASE_RUNTIME) VIEW_BASE=$(CURDIR)/build/views/base VIEW_ECO=$(CURDIR)/build/views/eco

# Every level from a clean checkout to GDS, the ECO included, then the
# sign-off command on both revisions and the project's own checks. Every step
# runs, and the last line counts them.
SIGNOFF_STEPS = signoff-base signoff-eco loop-proof eco-rtl bench-fourstate xcheck scan-shift netlist-xcheck final-equiv density \
	port-clocks check-floorplan views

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
