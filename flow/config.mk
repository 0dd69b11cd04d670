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
# The outline is frozen with the RTL: die and core in um. The core (1.6:1) was sized so that the
# cells after the scan swap and the macros fill 53% of it; the margin of 2.16 um holds the pins.
# A change to these coordinates needs a reason from a report.
export DIE_AREA  = 0 0 271.02 171.02
export CORE_AREA = 2.16 2.16 268.86 168.86
# the floorplan check holds the cells and macros to this share of the core
FLOORPLAN_UTIL   := 53
export POST_FLOORPLAN_TCL = $(FLOW_SETTINGS_DIR)/scan_swap.tcl
export IO_CONSTRAINTS     = $(FLOW_SETTINGS_DIR)/pins.tcl
export MIN_ROUTING_LAYER  = M2
export MAX_ROUTING_LAYER  = M7

# the project's checks of this level (scripts/check_floorplan.tcl, make utilization-check): a
# core of 1.6:1 (0.02 either way), the bank row and the matching banks' stack 8 um below the
# north edge and every other macro flush or 15 um clear, the eco corridor on the east half of the
# south edge (12 um), the pin placer's order, and 60% routed utilization
WFU_CORE_RATIO   := 1.6
WFU_MACRO_INSETS := syndrome:each:8 match:stack:8
WFU_CORRIDOR     := south_east:12
WFU_PIN_ORDER    :=
WFU_MAX_UTIL     := 60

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
include $(FLOW_SETTINGS_DIR)/eco_revision.mk

# every stage
export SKIP_REPORT_METRICS = 1
export NUM_CORES          ?= 8
