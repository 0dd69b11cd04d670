export DESIGN_NAME     = wfu
export DESIGN_NICKNAME = wfu
export PLATFORM        = asap7

FLOW_SETTINGS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
WFU_ROOT          := $(abspath $(FLOW_SETTINGS_DIR)/..)

# synthesis
# the netlist and its SDC come from the project's own synthesis step (tools/), which writes
# 1_2_yosys.v and 1_2_yosys.sdc into RESULTS_DIR before this flow starts
export SDC_FILE        = $(WFU_ROOT)/constraints/wfu_func.sdc
export VERILOG_FILES  ?= $(wildcard $(WFU_ROOT)/rtl/*.sv)
export ASAP7_USE_VT    = RVT LVT SLVT
export CORNER          = WC
export CORNERS         = slow fast
SRAM_MASTERS           = fakeram_256x128 fakeram_256x64 fakeram7_256x32
SRAM_LIBS              = $(foreach master,$(SRAM_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(master).lib)
export ADDITIONAL_LEFS = $(foreach master,$(SRAM_MASTERS),$(PLATFORM_DIR)/lef/$(master).lef)
export ADDITIONAL_LIBS = $(SRAM_LIBS)
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS)

# floorplan
# the core is sized so that the cells after the scan swap and the macros fill 53% of it;
# change CORE_WIDTH and CORE_HEIGHT (1.6:1) when the cell area moves
CORE_WIDTH       ?= 266.7
CORE_HEIGHT      ?= 166.7
CORE_MARGIN      ?= 2.16
FLOORPLAN_UTIL   ?= 53
DIE_WIDTH        := $(shell awk 'BEGIN { printf "%.3f", $(CORE_WIDTH) + 2 * $(CORE_MARGIN) }')
DIE_HEIGHT       := $(shell awk 'BEGIN { printf "%.3f", $(CORE_HEIGHT) + 2 * $(CORE_MARGIN) }')
CORE_RIGHT       := $(shell awk 'BEGIN { printf "%.3f", $(CORE_WIDTH) + $(CORE_MARGIN) }')
CORE_TOP         := $(shell awk 'BEGIN { printf "%.3f", $(CORE_HEIGHT) + $(CORE_MARGIN) }')
export DIE_AREA  = 0 0 $(DIE_WIDTH) $(DIE_HEIGHT)
export CORE_AREA = $(CORE_MARGIN) $(CORE_MARGIN) $(CORE_RIGHT) $(CORE_TOP)
export POST_FLOORPLAN_TCL = $(FLOW_SETTINGS_DIR)/scan_swap.tcl
export IO_CONSTRAINTS     = $(FLOW_SETTINGS_DIR)/pins.tcl
export MIN_ROUTING_LAYER  = M2
export MAX_ROUTING_LAYER  = M7

# macros
export MACRO_PLACEMENT_TCL  = $(FLOW_SETTINGS_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_SETTINGS_DIR)/blockages.tcl
export MACRO_PLACE_HALO     = 0.5 0.5

# taps and power grid
# thin halos keep the 15 um channels wide enough for tapped rows
export TAPCELL_TCL       = $(FLOW_SETTINGS_DIR)/taps.tcl
export MACRO_ROWS_HALO_X = 0.432
export MACRO_ROWS_HALO_Y = 0.27
export PDN_TCL           = $(FLOW_SETTINGS_DIR)/pdn.tcl

# placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SETTINGS_DIR)/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL          = $(FLOW_SETTINGS_DIR)/detail_place.tcl
export PLACE_DENSITY  = 0.62
export IO_PLACER_H    = M4
export IO_PLACER_V    = M5

# clock tree, routing and finishing
include $(FLOW_SETTINGS_DIR)/cts.mk
include $(FLOW_SETTINGS_DIR)/route.mk
include $(FLOW_SETTINGS_DIR)/eco.mk

# every stage
export SKIP_REPORT_METRICS = 1
export NUM_CORES          ?= 8
