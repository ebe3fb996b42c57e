# Marshwort-DPD build targets. Tool commands live in the make includes under tools/.

SHELL := /bin/bash
FLOW := $(MAKE) --no-print-directory -f tools/flow.mk
SIM := $(MAKE) --no-print-directory -f tools/sim.mk
PROOF := $(MAKE) --no-print-directory -f tools/proof.mk
EQUIV := $(MAKE) --no-print-directory -f tools/equiv.mk
SCAN := $(MAKE) --no-print-directory -f tools/scan.mk
CONFIG := signoff/marshwort_dpd.toml
RESULTS := build/flow/results/sky130hd/marshwort_dpd/base

.PHONY: bench bench-fourstate xcheck loop-proof scan-shift netlist-xcheck synth floorplan place cts grt route finish \
	placed-def placed-equiv check-floorplan function-checks early test signoff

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

# The placed netlist against the RTL
placed-equiv:
	$(EQUIV) placed-equiv

# Synthesis and layout stages
synth floorplan place cts grt route finish placed-def:
	$(FLOW) $@

check-floorplan: placed-def
	python3 flow/check_floorplan.py build/flow/3_place.def build/flow/reports/sky130hd/marshwort_dpd/base/utilization.rpt flow/config.mk

# Sign-off groups that need only the sources
function-checks:
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff/function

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
