# The late change as an ECO on the routed database
#
#   make -f tools/eco.mk eco-rtl      patched copy of the sources, its bench in Verilator and Poppy, and the loop proof
#   make -f tools/eco.mk eco          synthesis of the copy, patch of the base database, layout, GDS, equivalence,
#                                     and the scan shift and four-state reset checks of the ECO netlist
#
# The patches in eco/ are applied to a copy of rtl/, tb/, tests/ and doc/ under
# $(ECO_SRC). ECO_START names the base database (the routed 5_route.odb by
# default) and ECO_ROUTE is detailed for a routed start, global for one that is
# only globally routed, which then stops after the incremental global route.
# ECO_START_SPEF names the routed start's own parasitics (NAME_slow.spef and
# NAME_fast.spef), which give the timing before the patch.

ECO_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ECO_BUILD ?= $(ECO_ROOT)/build/eco
ECO_SRC := $(ECO_BUILD)/src
THREADS ?= 4
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
PNR_EXE ?= $(shell command -v laypnr)
ECO_PATCHES := $(sort $(wildcard $(ECO_ROOT)/eco/*.patch))

ECO_BASE_RESULTS ?= $(ECO_ROOT)/build/flow/results/sky130hd/marshwort_dpd/base
ECO_START ?= $(ECO_BASE_RESULTS)/5_route.odb
ECO_START_SPEF ?= $(ECO_BASE_RESULTS)/5_4_eco
ECO_ROUTE ?= detailed
ECO_STAGE := $(if $(filter detailed,$(ECO_ROUTE)),6_final,5_1_grt)

ECO_FLOW := $(ECO_BUILD)/flow
ECO_NETLIST := $(ECO_FLOW)/synth/marshwort_dpd.v
BASE_FLOW := $(ECO_BUILD)/flow_base
BASE_NETLIST := $(BASE_FLOW)/synth/marshwort_dpd.v
ECO_LAYOUT := $(ECO_BUILD)/layout
ECO_RESULTS := $(ECO_LAYOUT)/results/sky130hd/marshwort_dpd/eco
ECO_PATCH_DIR := $(ECO_BUILD)/patch
CELL_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
SRAM_LIB := $(BASE_FLOW)/runtime/sky130_sram_1kbyte_1rw1r_32x256_8.lib
ECO_RTL = $(shell python3 -c 'import json; print(" ".join("$(ECO_ROOT)/" + name for name in json.load(open("$(ECO_ROOT)/eco/design.json"))["files"]))')
PATCH_ARGS = --liberty $(CELL_LIB) --liberty $(SRAM_LIB) --constant scan_en=0 --constant test_mode=0

FLOW = $(MAKE) --no-print-directory -f $(ECO_ROOT)/tools/flow.mk THREADS=$(THREADS)
ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(ECO_ROOT)/flow/config.mk PROJECT_ROOT=$(ECO_ROOT) RUNTIME_DIR=$(ECO_FLOW)/runtime \
	WORK_HOME=$(ECO_LAYOUT) FLOW_VARIANT=eco FLOW_HOME=$(FLOW_HOME) \
	OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS) OPENROAD_NUM_THREADS=$(THREADS)

.PHONY: eco-rtl eco-sources eco-bench eco-bench-fourstate eco-loop-proof eco-synth eco-base-synth \
	eco-start eco-check-start eco-patch eco-layout eco-repair eco-finish eco-equiv eco-equiv-whole eco-scan-shift eco-netlist-xcheck eco

# The copy's design.json is eco/design.json with paths from the copy's root
eco-sources:
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_ROOT)/rtl $(ECO_ROOT)/tb $(ECO_ROOT)/tests $(ECO_ROOT)/doc $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
		echo "applying $$(basename $$patch)"; \
		patch -p1 -s --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; \
	done
	sed 's|build/eco/src/||g' $(ECO_ROOT)/eco/design.json > $(ECO_SRC)/design.json

eco-bench: eco-sources
	$(MAKE) --no-print-directory -f $(ECO_ROOT)/tools/sim.mk SIM_ROOT=$(ECO_SRC) SIM_BUILD=$(ECO_BUILD)/bench \
		THREADS=$(THREADS) bench-verilator

eco-bench-fourstate: eco-sources
	$(MAKE) --no-print-directory -f $(ECO_ROOT)/tools/sim.mk SIM_ROOT=$(ECO_SRC) SIM_BUILD=$(ECO_BUILD)/bench \
		THREADS=$(THREADS) bench-fourstate

eco-loop-proof: eco-sources
	$(MAKE) --no-print-directory -f $(ECO_ROOT)/tools/proof.mk PROOF_ROOT=$(ECO_ROOT) \
		LOOP_REFERENCE=$(ECO_SRC)/rtl/dpd_update_loop_ref.sv LOOP_CANDIDATE=$(ECO_SRC)/rtl/dpd_update_loop.sv \
		LOOP_PROOF_DIR=$(ECO_BUILD)/proof loop-proof

eco-rtl: eco-sources
	$(MAKE) --no-print-directory -f $(ECO_ROOT)/tools/sim.mk SIM_ROOT=$(ECO_SRC) SIM_BUILD=$(ECO_BUILD)/bench \
		THREADS=$(THREADS) bench-verilator bench-fourstate
	$(MAKE) --no-print-directory -f $(ECO_ROOT)/tools/proof.mk PROOF_ROOT=$(ECO_ROOT) \
		LOOP_REFERENCE=$(ECO_SRC)/rtl/dpd_update_loop_ref.sv LOOP_CANDIDATE=$(ECO_SRC)/rtl/dpd_update_loop.sv \
		LOOP_PROOF_DIR=$(ECO_BUILD)/proof loop-proof

# Synthesis of the patched copy with the project's script: the sign-off's files.synth
eco-synth: eco-sources
	$(FLOW) FLOW_BUILD=$(ECO_FLOW) RTL_FILES="$(ECO_RTL)" synth

# Synthesis of the unpatched sources, which the start database must match
eco-base-synth:
	$(FLOW) FLOW_BUILD=$(BASE_FLOW) synth

# A copy of the start database, with its netlist and DEF
eco-start:
	rm -rf $(ECO_RESULTS) $(ECO_PATCH_DIR)
	mkdir -p $(ECO_RESULTS) $(ECO_PATCH_DIR)
	cp $(ECO_START) $(ECO_RESULTS)/eco_start.odb
	cp $(basename $(ECO_START)).sdc $(ECO_RESULTS)/eco_start.sdc
	$(if $(filter detailed,$(ECO_ROUTE)),for corner in slow fast; do \
		cp $(ECO_START_SPEF)_$$corner.spef $(ECO_RESULTS)/eco_start_$$corner.spef || exit 1; done)
	echo 'read_db $(ECO_RESULTS)/eco_start.odb; write_verilog $(ECO_PATCH_DIR)/start.v; write_def $(ECO_PATCH_DIR)/start.def' \
		> $(ECO_PATCH_DIR)/write_start.tcl
	$(PNR_EXE) -exit $(ECO_PATCH_DIR)/write_start.tcl > $(ECO_PATCH_DIR)/write_start.log 2>&1

eco-check-start: eco-start eco-base-synth
	python3 $(ECO_ROOT)/eco/eco_patch.py --base $(ECO_PATCH_DIR)/start.v --new $(BASE_NETLIST) $(PATCH_ARGS) \
		--expect-unchanged --tcl $(ECO_PATCH_DIR)/check.tcl --report $(ECO_PATCH_DIR)/check.json

eco-patch: eco-check-start eco-synth
	python3 $(ECO_ROOT)/eco/eco_patch.py --base $(ECO_PATCH_DIR)/start.v --def $(ECO_PATCH_DIR)/start.def \
		--new $(ECO_NETLIST) $(PATCH_ARGS) --prefix eco_threshold_ \
		--tcl $(ECO_PATCH_DIR)/patch.tcl --report $(ECO_PATCH_DIR)/patch.json --frozen $(ECO_BUILD)/eco_frozen.toml

eco-layout:
	ECO_PATCH=$(ECO_PATCH_DIR)/patch.tcl ECO_ROUTE=$(ECO_ROUTE) \
		$(ECO_ORFS) run RUN_SCRIPT=$(ECO_ROOT)/eco/eco_place_route.tcl > $(ECO_LAYOUT)/eco_layout.log 2>&1 \
		|| (tail -30 $(ECO_LAYOUT)/eco_layout.log; exit 1)
	cat $(ECO_LAYOUT)/reports/sky130hd/marshwort_dpd/eco/eco_summary.txt

# The base flow's repair on the routed database, with the ECO's own extraction:
# a repeater on each net whose routed detour misses the slew limit, then slew,
# load and timing repair of what is left, legalization of the changed cells
# alone and routing of their nets. The file names are the ones that it reads.
# The repaired database is extracted again, as in the base flow, for the views.
eco-repair:
ifeq ($(ECO_ROUTE),detailed)
	cp $(ECO_RESULTS)/5_route.odb $(ECO_RESULTS)/5_3_fillcell.odb
	cp $(ECO_RESULTS)/eco_start.sdc $(ECO_RESULTS)/5_1_grt.sdc
	for corner in slow fast; do cp $(ECO_RESULTS)/eco_$$corner.spef $(ECO_RESULTS)/5_3_fillcell_$$corner.spef || exit 1; done
	HOLD_PORT_NETS=1 $(ECO_ORFS) run RUN_SCRIPT=$(ECO_ROOT)/flow/eco_repair.tcl > $(ECO_LAYOUT)/eco_repair.log 2>&1 \
		|| (tail -30 $(ECO_LAYOUT)/eco_repair.log; exit 1)
	grep -E "^eco:|RSZ-00(34|36|38|39)|violations = " $(ECO_LAYOUT)/eco_repair.log | tail -8
	cp $(ECO_RESULTS)/5_4_eco.odb $(ECO_RESULTS)/5_route.odb
	EXTRACT_STAGE=5_4_eco $(ECO_ORFS) run RUN_SCRIPT=$(ECO_ROOT)/flow/extract_spef.tcl > $(ECO_LAYOUT)/extract_5_4_eco.log 2>&1 \
		|| (tail -20 $(ECO_LAYOUT)/extract_5_4_eco.log; exit 1)
	grep -E "setup wns|violat" $(ECO_LAYOUT)/extract_5_4_eco.log || true
else
	@echo "eco-repair: the start was not routed, so there is nothing to repair"
endif

# Metal fill, final report, DEF and GDS by the flow's own finishing steps, then
# the kit's fill layers and the pins on datatype 20, as in the base revision
eco-finish:
ifeq ($(ECO_ROUTE),detailed)
	$(ECO_ORFS) do-finish do-gds > $(ECO_LAYOUT)/eco_finish.log 2>&1 \
		|| (tail -30 $(ECO_LAYOUT)/eco_finish.log; exit 1)
	python3 $(ECO_ROOT)/flow/gds_layers.py $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
		$(ECO_RESULTS)/6_1_merged.gds $(ECO_RESULTS)/6_final.gds > $(ECO_LAYOUT)/gds_layers.log
else
	@echo "eco-finish: the start was not routed, so there is nothing to finish"
endif

# The ECO netlist's proof, split at the patch by eco/eco_equiv.py (Yosys and
# ABC): the ECO netlist against the base final netlist, the patched RTL against
# the base RTL, and the points that either changes against the patched RTL.
# eqcheck's whole proof of this pair answered only in some tries, by its
# randomized search (runs 041 to 064); the split has no random part. It rests
# on the base final netlist's own proof against the base RTL, which runs first.
# Then the same split on a copy with one cell of the patch and one cell
# outside it changed must fail on both.
ECO_EQUIV_DIR := $(ECO_BUILD)/equiv
BASE_RTL = $(shell python3 -c 'import json; print(" ".join("$(ECO_ROOT)/" + name for name in json.load(open("$(ECO_ROOT)/design.json"))["files"]))')
ECO_EQUIV_ARGS = --base-netlist $(ECO_EQUIV_DIR)/base.v --base-rtl $(BASE_RTL) --eco-rtl $(ECO_RTL) \
	--liberty $(CELL_LIB) --macro-liberty $(SRAM_LIB) --top marshwort_dpd \
	--constant scan_en=0 --constant test_mode=0 --drop-output scan_out

eco-equiv:
	$(MAKE) --no-print-directory -f $(ECO_ROOT)/tools/equiv.mk EQUIV_DIR=$(ECO_BUILD)/equiv_base \
		EQUIV_RESULTS=$(ECO_BASE_RESULTS) EQUIV_STAGE=6_final placed-equiv
	rm -rf $(ECO_EQUIV_DIR)
	mkdir -p $(ECO_EQUIV_DIR)
	echo 'read_db $(ECO_BASE_RESULTS)/6_final.odb; write_verilog $(ECO_EQUIV_DIR)/base.v' > $(ECO_EQUIV_DIR)/write_base.tcl
	echo 'read_db $(ECO_RESULTS)/$(ECO_STAGE).odb; write_verilog $(ECO_EQUIV_DIR)/eco.v' > $(ECO_EQUIV_DIR)/write_eco.tcl
	$(PNR_EXE) -exit $(ECO_EQUIV_DIR)/write_base.tcl > $(ECO_EQUIV_DIR)/write_base.log 2>&1
	$(PNR_EXE) -exit $(ECO_EQUIV_DIR)/write_eco.tcl > $(ECO_EQUIV_DIR)/write_eco.log 2>&1
	python3 $(ECO_ROOT)/eco/eco_equiv.py $(ECO_EQUIV_ARGS) --eco-netlist $(ECO_EQUIV_DIR)/eco.v \
		--work $(ECO_EQUIV_DIR)/split --report $(ECO_EQUIV_DIR)/report.json
	python3 $(ECO_ROOT)/tests/eco_equiv/break_patch.py $(ECO_EQUIV_DIR)/eco.v $(ECO_EQUIV_DIR)/eco_fault.v
	python3 $(ECO_ROOT)/eco/eco_equiv.py $(ECO_EQUIV_ARGS) --eco-netlist $(ECO_EQUIV_DIR)/eco_fault.v \
		--reuse-rtl $(ECO_EQUIV_DIR)/split --work $(ECO_EQUIV_DIR)/fault --report $(ECO_EQUIV_DIR)/fault.json \
		> $(ECO_EQUIV_DIR)/fault.log 2>&1; status=$$?; tail -3 $(ECO_EQUIV_DIR)/fault.log; \
		[ $$status -eq 1 ] && grep -q "FAIL unchanged: .* changed where the RTL did not change" $(ECO_EQUIV_DIR)/fault.log \
		&& grep -q "FAIL patched: .* differ from the patched RTL" $(ECO_EQUIV_DIR)/fault.log \
		|| { echo "eco-equiv: the faulty copy was not caught"; exit 1; }

# eqcheck's whole proof of the same pair, kept for comparison and not part of make eco
eco-equiv-whole:
	$(MAKE) --no-print-directory -f $(ECO_ROOT)/tools/equiv.mk EQUIV_DIR=$(ECO_BUILD)/equiv_whole \
		EQUIV_RESULTS=$(ECO_RESULTS) EQUIV_STAGE=$(ECO_STAGE) EQUIV_RTL="$(ECO_RTL)" SRAM_LIB=$(SRAM_LIB) EQUIV_HINTS=$(BASE_FLOW)/synth/stages placed-equiv

# Scan shift through every chain and the four-state reset check, on the ECO's final netlist
ECO_SCAN = $(MAKE) --no-print-directory -f $(ECO_ROOT)/tools/scan.mk THREADS=$(THREADS) \
	SCAN_BUILD=$(ECO_BUILD)/scan FLOW_RESULTS=$(ECO_RESULTS) NETLIST=$(ECO_BUILD)/scan/6_final.v

eco-scan-shift:
	rm -f $(ECO_BUILD)/scan/6_final.odb $(ECO_BUILD)/scan/6_final.v
	$(ECO_SCAN) scan-shift

eco-netlist-xcheck:
	$(ECO_SCAN) netlist-xcheck

eco: eco-patch
	$(MAKE) --no-print-directory -f $(ECO_ROOT)/tools/eco.mk eco-layout eco-repair eco-finish eco-equiv eco-scan-shift eco-netlist-xcheck
