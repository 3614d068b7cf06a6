# Cooma-EEPP layout settings

export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BUILD_DIR ?= $(PROJECT_DIR)/build

export DESIGN_NAME = cooma_eepp
export DESIGN_NICKNAME = cooma_eepp
export PLATFORM = asap7

# Netlist and constraints
export SYNTH_NETLIST_FILES = $(BUILD_DIR)/synth/cooma_eepp.v
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc

# Libraries, LVT first so that flops and clock buffers are LVT
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
SRAM_NAMES = fakeram_256x64 fakeram_256x128 fakeram7_128x64
SRAM_LIBS = $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)
export ADDITIONAL_LEFS = $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
export ADDITIONAL_LIBS = $(SRAM_LIBS)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS)

# Run
export NUM_CORES = 8
export OR_SEED = 1
export SKIP_REPORT_METRICS = 1

# Floorplan
FLOORPLAN_DIR = $(BUILD_DIR)/floorplan
-include $(FLOORPLAN_DIR)/floorplan.mk
export FLOORPLAN_PLAN = $(FLOORPLAN_DIR)/plan.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/macros.tcl
export MACRO_PLACE_HALO = 1 1
export FOOTPRINT_TCL = $(PROJECT_DIR)/flow/pins.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scan_swap.tcl
export TAPCELL_TCL = $(PROJECT_DIR)/flow/tapcell.tcl
export PDN_TCL = $(PROJECT_DIR)/flow/pdn.tcl
export REMOVE_ABC_BUFFERS = 1

# Placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/scan_stitch.tcl
export PRE_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/place_prepare.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/spares.tcl
export PRE_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/place_release.tcl
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.70
export DONT_BUFFER_PORTS = 0
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(PROJECT_DIR)/flow/place_repair.tcl

# Clock tree
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/clock_prepare.tcl
# Skip the flow's own repair after the tree, which times the ports against an ideal clock, and repair in the hook instead
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_DIR)/flow/post_cts.tcl
# Keep 10 ps of hold in hand in the extracted layout, for timing across the level above
export HOLD_SLACK_MARGIN = 10

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/groute_prepare.tcl
export POST_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/flow/route_hold.tcl

# Fill and GDS
# The kit's SRAMs have no layout, so they stay empty cells in the GDS
export GDS_ALLOW_EMPTY = fakeram.*

# Final report
export PRE_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/final_report.tcl
