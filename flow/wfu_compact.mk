# the compact derivative, level wfu_compact: the base's settings with a smaller outline and the
# plan's macro arrangement (the implementation plan, section Compact derivative); each override below names
# its reason. RTL, constraints, grid, clock tree, repair and routing settings are the base's.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# outline: the cells after the scan swap and the macros (23,632 um2: 53.2% of the base core in
# the base's floorplan check) fill 65% of a 36,336 um2 core of 639 rows and 3,900 sites,
# 210.60 x 172.53 um (1.22:1). The plan's arrangement wants the least ratio, which leaves the most
# height between the bank row and the south banks; 1.22 rather than 1.20 keeps the ratio inside
# the range after the rows' rounding and leaves the east strip beside the bank row 16.8 um wide,
# over the 15 um clearance. The die, with the base's 2.16 um margin for the pins, is
# 214.94 x 176.87 um, 38,016 um2.
export DIE_AREA  = 0 0 214.94 176.87
export CORE_AREA = 2.16 2.16 212.78 174.71
FLOORPLAN_UTIL   := 65

# the derivative's macro places, placement blockages, grid and pins
export MACRO_PLACEMENT_TCL  = $(FLOW_SETTINGS_DIR)/wfu_compact_macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_SETTINGS_DIR)/wfu_compact_blockages.tcl
export PDN_TCL              = $(FLOW_SETTINGS_DIR)/wfu_compact_pdn.tcl
export IO_CONSTRAINTS       = $(FLOW_SETTINGS_DIR)/wfu_compact_pins.tcl
export PRE_IO_PLACEMENT_TCL = $(FLOW_SETTINGS_DIR)/wfu_compact_pin_order.tcl

# the crossbar band reaches 8 um further down, as in the speed grade: with 16 um the global route
# overflowed by two tracks on two edges at x 82 um, y 90 to 96 um, where the row crossbar's select
# nets along the top of the band meet the read data of bank 3's lowest pins (run r30)
export WFU_BAND_HEIGHT = 24

# pin order by edge, south to north, which the pin script places and the floorplan check holds,
# and the clearance of every pin from the supply straps of its layer at the edge (um)
export WFU_PIN_ORDER = west ing_data[*] ing_patch[*] ing_round[*] ing_last ing_valid ing_ready ; \
  east cor_data[*] cor_valid cor_ready
export WFU_PIN_STRAP_CLEARANCE = 0.2

# the project's checks of this level (scripts/check_floorplan.tcl, make utilization-check):
# a core of 1.2:1 to 1.6:1, every macro flush or 15 um clear, no eco corridor, and 72% routed
# utilization, the base's 7 points over its starting utilization
WFU_CORE_RATIO   := 1.2-1.6
WFU_MACRO_INSETS :=
WFU_CORRIDOR     := none
WFU_MAX_UTIL     := 72
