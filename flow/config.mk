# Layout settings of marshwort_dpd for OpenROAD-flow-scripts

export DESIGN_NAME = marshwort_dpd
export DESIGN_NICKNAME = marshwort_dpd
export PLATFORM = sky130hd

PROJECT_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
RUNTIME_DIR ?= $(PROJECT_ROOT)/build/flow/runtime
export PROJECT_ROOT
export RUNTIME_DIR

CELL_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SRAM_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM = sky130_sram_1kbyte_1rw1r_32x256_8

# Netlist and constraints
export SDC_FILE = $(PROJECT_ROOT)/constraints/marshwort_dpd.sdc
export DESIGN_SDC = $(SDC_FILE)
export SIGNOFF_MODE = layout

# SRAM views
# Both are run-time copies: the Liberty without the 0.04 ns pin limit, and the
# LEF with antenna gate areas on the inputs, which the kit's LEF lacks.
export ADDITIONAL_LEFS = $(RUNTIME_DIR)/$(SRAM).lef
export ADDITIONAL_LIBS = $(RUNTIME_DIR)/$(SRAM).lib
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM).gds

# Corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)

# Floorplan
export PRE_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/core_size.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/post_floorplan.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/macro_place.tcl
export TAPCELL_TCL = $(PROJECT_ROOT)/flow/tapcell.tcl
export PDN_TCL = $(PROJECT_ROOT)/flow/pdn.tcl
export POST_PDN_TCL = $(PROJECT_ROOT)/flow/supply_pins.tcl
export MACRO_PLACE_HALO = 10 10
# Shares of the spare height for the south band, middle channel, loop channel
# and north band, and of the spare width for each channel between columns
export STACK_SHARES = 0.30 0.15 0.35 0.20
export CHANNEL_WIDTH_SHARE = 0.40
# The tap 1 to tap 0 channel takes 90 um more from the east strip, because
# beside the shadow tables it carries the uplink and the update engines' wires
# north and south, and the east strip carries only the east pins' wires.
export UPLINK_CHANNEL_EXTRA = 90
export TARGET_UTILIZATION = 0.46
export CORE_ASPECT = 1.5
export SKIP_REPAIR_TIE_FANOUT = 0

# Placement
# Regions for the units cost wire and overflow in every set tried (runs 003
# to 009), so only the uplink's two register stages get one each, by their
# pins; the script also reports the nets between units.
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_ROOT)/flow/placement_regions.tcl
export PLACEMENT_REGIONS = uplink_south uplink_north
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_ROOT)/flow/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/pins.tcl
export IO_PLACER_H = met3
export IO_PLACER_V = met2
export PRE_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/channel_blockages.tcl
export CHANNEL_MAX_DENSITY = 30
export PLACE_DENSITY = 0.50
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/release_regions.tcl
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 0
export POST_RESIZE_TCL = $(PROJECT_ROOT)/flow/port_buffers.tcl
export PRE_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/placement_padding.tcl

# Clock tree
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/placement_padding.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.15
# With no setup margin the repair stopped as soon as its own estimate, about
# 0.1 ns above sign-off's, had no failing endpoint (run 043)
export SETUP_SLACK_MARGIN = 0.95

# Routing
export MIN_ROUTING_LAYER = met1
export MIN_CLK_ROUTING_LAYER = met3
export MAX_ROUTING_LAYER = met4
export FASTROUTE_TCL = $(PROJECT_ROOT)/flow/routing_layers.tcl
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/global_route_setup.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/antenna.tcl

# Finishing
export USE_FILL = 1
