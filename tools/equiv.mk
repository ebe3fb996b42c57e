# Equivalence of the placed netlist against the RTL with eqcheck: make -f tools/equiv.mk placed-equiv
# The placed netlist comes from laypnr's 3_place.odb. Scan is held off, and scan_out,
# which the RTL ties low and the chains drive, is taken off both designs.

EQUIV_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
EQUIV_DIR ?= $(EQUIV_ROOT)/build/equiv
EQUIV_STAGE ?= 3_place
EQUIV_RESULTS ?= $(EQUIV_ROOT)/build/flow/results/sky130hd/marshwort_dpd/base
PDK_ROOT ?= /opt/pdk
CELL_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
SRAM_LIB := $(EQUIV_ROOT)/build/flow/runtime/sky130_sram_1kbyte_1rw1r_32x256_8.lib
EQUIV_RTL := $(addprefix $(EQUIV_ROOT)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(EQUIV_ROOT)/design.json"))["files"]))'))

.PHONY: placed-equiv

# eqcheck's search is randomized, and on the same job it sometimes stays on
# a path that runs out of any budget (see doc/implementation.rst, run 035, and
# runs 044 and 048): the tries of a round run side by side, each on its own
# path (tools/equiv_tries.sh), and a round whose tries all end without an
# answer (exit 2) is followed by the next, up to EQUIV_ROUNDS rounds of
# EQUIV_PARALLEL tries of EQUIV_BUDGET_S seconds each. Only exit 0, a checked
# certificate, passes; a difference (exit 1) or a refusal stops at once.
# How long an answering try takes depends on the machine. On the machine of
# runs 044 to 050 every ECO try at 4 threads that answered did so in 167 to
# 331 s, and none that had not answered by 450 s answered later. On the
# machine of runs 052 and 053 the checker's ladder takes 107 to 110 s in
# place of 50 s, all 18 tries of 450 s of those runs ended without an answer,
# and two tries of 1,500 s of the same job answered in 577 and 594 s
# (runs/052_eco_proof_budget.rst). So a try may take 1,500 s, about two and
# a half times the slowest answer measured, and two rounds are allowed.
EQUIV_PARALLEL ?= 3
EQUIV_ROUNDS ?= 2
EQUIV_BUDGET_S ?= 1500

# The synthesis run's inner stages (synth.tcl writes them with -stages) guide
# the search from the RTL to the netlist; the checker believes nothing in them.
# With them the base revision's placed and final netlists were proved in 30 to
# 50 s in each of five tries. The ECO netlist is the base netlist with a patch,
# so the ECO passes the base synthesis's stages: their ladder settles every
# unchanged compare point, and the search is left with the patched cones
# alone (the write enable's cone to the shadow and count SRAMs' chip selects
# and the loops' forwarding flags, 22 points). Without hints it gave no
# answer in 600 s in about half of its tries, and the ECO synthesis's own
# stages left 96 points to the search (run 044).
EQUIV_HINTS ?= $(EQUIV_ROOT)/build/flow/synth/stages

# eqcheck refuses paths through a symbolic link and inputs in its working
# folder, so it runs in the real folder with the inputs one folder below.
placed-equiv:
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	echo 'read_db $(EQUIV_RESULTS)/$(EQUIV_STAGE).odb; write_verilog $(EQUIV_DIR)/in/placed.v' > $(EQUIV_DIR)/write_netlist.tcl
	laypnr -exit $(EQUIV_DIR)/write_netlist.tcl > $(EQUIV_DIR)/write_netlist.log 2>&1
	python3 $(EQUIV_ROOT)/tools/drop_port.py scan_out $(EQUIV_DIR)/in/placed.v $(EQUIV_DIR)/in/net.v
	gatesyn ref --top marshwort_dpd --lib $(CELL_LIB) --lib $(SRAM_LIB) --remove-port scan_out \
		--findings $(EQUIV_DIR)/in/ref.findings -o $(EQUIV_DIR)/in/ref.v $(EQUIV_RTL) > $(EQUIV_DIR)/ref.log 2>&1
	sed -e 's|@CELL_LIB@|$(CELL_LIB)|' -e 's|@SRAM_LIB@|$(SRAM_LIB)|' -e 's|^budget_wall_s: .*|budget_wall_s: $(EQUIV_BUDGET_S)|' \
		$(EQUIV_ROOT)/tools/placed_equiv.yaml > $(EQUIV_DIR)/job.yaml
	$(if $(EQUIV_HINTS),test -f $(EQUIV_HINTS)/hints.lec || { echo "no synthesis stages in $(EQUIV_HINTS)"; exit 1; }; \
		cp -r $(EQUIV_HINTS) $(EQUIV_DIR)/in/stages; echo "hints: ['in/stages']" >> $(EQUIV_DIR)/job.yaml)
	bash $(EQUIV_ROOT)/tools/equiv_tries.sh $(EQUIV_DIR) $(EQUIV_PARALLEL) $(EQUIV_ROUNDS)
