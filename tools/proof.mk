# Update loop equivalence proof with eqcheck: make -f tools/proof.mk loop-proof
# LOOP_CANDIDATE names another restructured loop to check against the frozen reference.

PROOF_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
LOOP_REFERENCE ?= $(PROOF_ROOT)/rtl/dpd_update_loop_ref.sv
LOOP_CANDIDATE ?= $(PROOF_ROOT)/rtl/dpd_update_loop.sv
LOOP_PROOF_DIR ?= $(PROOF_ROOT)/build/proof

.PHONY: loop-proof

# eqcheck refuses paths through a symbolic link and inputs in its working
# folder, so it runs in the real folder with the inputs one folder below.
loop-proof:
	rm -rf $(LOOP_PROOF_DIR)
	mkdir -p $(LOOP_PROOF_DIR)/src $(LOOP_PROOF_DIR)/in
	cp $(LOOP_REFERENCE) $(LOOP_PROOF_DIR)/src/dpd_update_loop_ref.sv
	cp $(LOOP_CANDIDATE) $(LOOP_PROOF_DIR)/src/dpd_update_loop.sv
	cp $(PROOF_ROOT)/tools/loop_proof.yaml $(LOOP_PROOF_DIR)/
	cd $$(realpath $(LOOP_PROOF_DIR)) && yosys -q -l reference.log -s $(PROOF_ROOT)/proof/reference.ys
	cd $$(realpath $(LOOP_PROOF_DIR)) && yosys -q -l candidate.log -s $(PROOF_ROOT)/proof/candidate.ys
	cd $$(realpath $(LOOP_PROOF_DIR)) && eqcheck --config loop_proof.yaml
