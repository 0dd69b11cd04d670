# the 1 GHz speed grade, level wfu_1g: the base's settings with its own constraints; each
# override below names its reason. The outline, macros, pins, grid and scripts are the base's.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# the core clock at 1.000 ns
export SDC_FILE = $(WFU_ROOT)/constraints/wfu_1g_func.sdc
