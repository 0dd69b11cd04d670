# the 1 GHz speed grade, level wfu_1g: the base's settings with its own constraints; each
# override below names its reason. The outline, macros, pins, grid and scripts are the base's.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# the core clock at 1.000 ns
export SDC_FILE = $(WFU_ROOT)/constraints/wfu_1g_func.sdc

# the base revision's pin map, from the base's placement step, put in place ahead of the pin
# placer; with every pin placed at the floorplan, the stock flow skips the first global placement
# and the scan chains were stitched on unplaced cells, which left the global route 7% longer and
# overflowing by one track on a dozen edges (run r12)
export PRE_IO_PLACEMENT_TCL = $(FLOW_SETTINGS_DIR)/wfu_1g_pins.tcl
export WFU_BASE_PINS        = $(WFU_ROOT)/build/wfu/results/asap7/wfu/base/3_2_place_iop.tcl

# the crossbar band reaches 8 um further down, to 52.7 um, at the same 45%: with the base's 16 um
# the speed grade's global route overflowed by one track on three edges at x 99 and 110 um,
# y 55 to 60 um, just below the band, among the row crossbar's nets (run r12)
export WFU_BAND_HEIGHT = 24

# the band starts under syndrome bank 1, not 2: with the mended scheduler the speed grade's global
# route overflowed on two horizontal edges at x 45 um, y 65 um, among the row crossbar's nets,
# where the cells that the band spreads crowd against its west end
export WFU_BAND_WEST_BANK = 1
