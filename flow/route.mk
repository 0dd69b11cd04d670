# global route
# POST_GLOBAL_ROUTE_TCL stops the flow before detailed routing on any overflow, or while setup
# or hold misses by more than these floors (ps)
export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_SETTINGS_DIR)/global_route_prepare.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SETTINGS_DIR)/global_route.tcl
export WFU_GRT_SETUP_FLOOR   = -15
export WFU_GRT_HOLD_FLOOR    = -5

# detailed route
# decaps go in before the router, so that their M1 shapes can't crowd routed wires; the
# fillers after it have no metal but the rails. Each threshold needs its own, because a gap
# takes the implant of its neighbours.
export PRE_DETAIL_ROUTE_TCL = $(FLOW_SETTINGS_DIR)/decap.tcl
export WFU_DECAP_CELLS      = $(foreach vt,R L SL,$(foreach size,10 6 4 2 1,DECAPx$(size)_ASAP7_75t_$(vt)))
export WFU_GAP_CELLS        = $(foreach vt,R L SL,FILLERxp5_ASAP7_75t_$(vt))
export WFU_FILL_CELLS       = $(foreach vt,R L SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
export FILL_CELLS           = $(WFU_FILL_CELLS)
export OR_SEED              = 7

# final report
export PRE_FINAL_REPORT_TCL = $(FLOW_SETTINGS_DIR)/final_report.tcl
