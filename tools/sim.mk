# Testbench runs in Verilator and in Poppy
#
#   make -f tools/sim.mk bench-verilator   every run of design.json's bench in Verilator
#   make -f tools/sim.mk bench-fourstate   the same runs in Poppy, four-state
#   make -f tools/sim.mk xcheck            Poppy, four-state: no control output unknown after reset
#
# A run passes when it prints BENCH PASS and no BENCH FAIL. Logs go to $(SIM_BUILD).

SIM_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SIM_BUILD ?= $(SIM_ROOT)/build/bench
PDK_ROOT ?= /opt/pdk
THREADS ?= 4
PERIOD_NS ?= 13.333

KIT_VERILOG := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
KIT_MODELS := $(KIT_VERILOG)/primitives.v $(KIT_VERILOG)/sky130_fd_sc_hd.v
KIT_DEFINES := -DFUNCTIONAL -DUNIT_DELAY=
# Bound checks on the RTL's hierarchy, which the netlists lack
RTL_DEFINES := -DRTL_INTERNAL_CHECKS
SRAM_MODEL := $(SIM_ROOT)/tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv

RTL_FILES := $(addprefix $(SIM_ROOT)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(SIM_ROOT)/design.json"))["files"]))'))
BENCH_TOP := marshwort_dpd_tb
BENCH_FILES := $(addprefix $(SIM_ROOT)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(SIM_ROOT)/design.json"))["bench"]["files"]))'))
XCHECK_FILES := $(SIM_ROOT)/tb/marshwort_dpd_xcheck_tb.sv

# One run per line, from design.json's bench block
BENCH_RUNS = python3 -c 'import json; bench = json.load(open("$(SIM_ROOT)/design.json"))["bench"]; print("\n".join(bench["plusargs"]))'

VERILATOR_BIN := $(SIM_BUILD)/verilator/V$(BENCH_TOP)

.PHONY: bench-verilator bench-fourstate xcheck

$(VERILATOR_BIN): $(RTL_FILES) $(BENCH_FILES) $(SRAM_MODEL)
	mkdir -p $(SIM_BUILD)/verilator
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style $(KIT_DEFINES) $(RTL_DEFINES) \
		--top-module $(BENCH_TOP) -Mdir $(SIM_BUILD)/verilator -j $(THREADS) --build-jobs $(THREADS) \
		$(KIT_MODELS) $(RTL_FILES) $(SRAM_MODEL) $(BENCH_FILES) > $(SIM_BUILD)/verilator/build.log 2>&1

# Runs go from the project's root, which the bench's $readmemh paths expect
bench-verilator: $(VERILATOR_BIN)
	cd $(SIM_ROOT) && $(BENCH_RUNS) | { failed=0; index=0; while read -r args; do \
		index=$$((index + 1)); log=$(SIM_BUILD)/verilator/run_$$index.log; \
		$(VERILATOR_BIN) $$args +period_ns=$(PERIOD_NS) > $$log 2>&1; \
		if grep -qx "BENCH PASS" $$log && ! grep -q "BENCH FAIL\|%Error" $$log; \
		then echo "pass  $$args"; else echo "FAIL  $$args  ($$log)"; failed=1; fi; \
		done; exit $$failed; }

bench-fourstate:
	mkdir -p $(SIM_BUILD)/fourstate
	cd $(SIM_ROOT) && $(BENCH_RUNS) | { failed=0; index=0; while read -r args; do \
		index=$$((index + 1)); log=$(SIM_BUILD)/fourstate/run_$$index.log; \
		poppy sim $(KIT_DEFINES) $(RTL_DEFINES) --top $(BENCH_TOP) --threads 1 $(KIT_MODELS) $(RTL_FILES) $(SRAM_MODEL) \
			$(BENCH_FILES) $$args +period_ns=$(PERIOD_NS) > $$log 2>&1; status=$$?; \
		if [ $$status -eq 0 ] && grep -qx "BENCH PASS" $$log && ! grep -q "BENCH FAIL" $$log; \
		then echo "pass  $$args"; else echo "FAIL  $$args  ($$log)"; failed=1; fi; \
		done; exit $$failed; }

xcheck:
	mkdir -p $(SIM_BUILD)/xcheck
	cd $(SIM_ROOT) && poppy sim $(KIT_DEFINES) --top marshwort_dpd_xcheck_tb --threads 1 \
		$(KIT_MODELS) $(RTL_FILES) $(SRAM_MODEL) $(XCHECK_FILES) > $(SIM_BUILD)/xcheck/xcheck.log 2>&1; \
		status=$$?; tail -n 3 $(SIM_BUILD)/xcheck/xcheck.log; \
		[ $$status -eq 0 ] && grep -qx "XCHECK PASS" $(SIM_BUILD)/xcheck/xcheck.log
