# timing is repaired in POST_CTS_TCL, after the constraints are read again against the tree
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(FLOW_SETTINGS_DIR)/cts_prepare.tcl
export POST_CTS_TCL           = $(FLOW_SETTINGS_DIR)/cts.tcl
export WFU_SDC                = $(SDC_FILE)

# LVT buffers; the tree's own non-default rules are off because cts.tcl rules the trunks
CTS_BUFFERS     = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L \
  BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
export WFU_CLOCK_BUFFERS = $(CTS_BUFFERS)
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -apply_ndr none -buf_list {$(CTS_BUFFERS)}

# repair margins in ps, both corners loaded
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN  = 10
