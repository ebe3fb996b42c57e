# Hand-off views of a finished layout, written by laypnr: make -f tools/views.mk views
# VIEW_RESULTS names the finished layout's results folder, VIEW_OUT the folder of the views.
# The SPEF handed off is the last routed stage's extraction with the kit's
# max and min rules (the ones the slow and fast models use), not the flow's
# final SPEF, which the platform's own rules extract with less capacitance.

VIEW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
VIEW_RESULTS ?= $(VIEW_ROOT)/build/flow/results/sky130hd/marshwort_dpd/base
VIEW_RUNTIME ?= $(VIEW_ROOT)/build/flow/runtime
VIEW_OUT ?= $(VIEW_ROOT)/build/views/base
VIEW_NAME ?= marshwort_dpd
PDK_ROOT ?= /opt/pdk
CELL_LIB_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

.PHONY: views

views:
	rm -rf $(VIEW_OUT)
	mkdir -p $(VIEW_OUT)
	cp $(VIEW_RESULTS)/6_final.gds $(VIEW_OUT)/$(VIEW_NAME).gds
	cp $(VIEW_RESULTS)/6_final.v $(VIEW_OUT)/$(VIEW_NAME).v
	cp $(VIEW_RESULTS)/5_4_eco_slow.spef $(VIEW_OUT)/$(VIEW_NAME)_max.spef
	cp $(VIEW_RESULTS)/5_4_eco_fast.spef $(VIEW_OUT)/$(VIEW_NAME)_min.spef
	cp $(VIEW_ROOT)/constraints/marshwort_dpd.sdc $(VIEW_OUT)/$(VIEW_NAME).sdc
	VIEW_ODB=$(VIEW_RESULTS)/6_final.odb VIEW_CORNER=ss_100C_1v60 \
	VIEW_CELL_LIB=$(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib VIEW_SRAM_LIB=$(VIEW_RUNTIME)/sky130_sram_1kbyte_1rw1r_32x256_8.lib \
	VIEW_SDC=$(VIEW_ROOT)/constraints/marshwort_dpd.sdc VIEW_SPEF=$(VIEW_RESULTS)/5_4_eco_slow.spef \
	VIEW_LIB=$(VIEW_OUT)/$(VIEW_NAME)_ss_100C_1v60.lib VIEW_LEF=$(VIEW_OUT)/$(VIEW_NAME).lef \
	laypnr -exit $(VIEW_ROOT)/flow/write_views.tcl > $(VIEW_OUT)/views_ss.log 2>&1 || (tail -20 $(VIEW_OUT)/views_ss.log; exit 1)
	VIEW_ODB=$(VIEW_RESULTS)/6_final.odb VIEW_CORNER=ff_n40C_1v95 \
	VIEW_CELL_LIB=$(CELL_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib VIEW_SRAM_LIB=$(VIEW_RUNTIME)/sky130_sram_1kbyte_1rw1r_32x256_8.lib \
	VIEW_SDC=$(VIEW_ROOT)/constraints/marshwort_dpd.sdc VIEW_SPEF=$(VIEW_RESULTS)/5_4_eco_fast.spef \
	VIEW_LIB=$(VIEW_OUT)/$(VIEW_NAME)_ff_n40C_1v95.lib \
	laypnr -exit $(VIEW_ROOT)/flow/write_views.tcl > $(VIEW_OUT)/views_ff.log 2>&1 || (tail -20 $(VIEW_OUT)/views_ff.log; exit 1)
	ls -la $(VIEW_OUT)
