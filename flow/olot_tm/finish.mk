# clock tree
# The port budgets count from the mean clock arrival, so the constraints are read again once the tree is built.
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size 8 -max_skew 0.15 -repair_clock_nets
export SKIP_CTS_REPAIR_TIMING = 1
export FLOW_SDC = $(SDC_FILE)
export POST_CTS_TCL = $(FLOW_DIR)/common/cts_repair.tcl

# repair
# Sign-off's slow corner takes the wire capacitance at 1.12 times the extraction rules.
export CAP_MARGIN = 15

# global route and antennas
# The partition's view has no antenna values, so a diode stands beside each partition input and beside each gate
# that a partition output drives, as well as at the top's own ports.
export ANTENNA_CELL = sg13g2_antennanp
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/olot_tm/diodes.tcl
export SKIP_ANTENNA_REPAIR = 1
export ANTENNA_RATIO_MARGIN = 30
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/common/antenna_repair.tcl

# detailed route and fill
export POST_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/tools/routed_repair.tcl
export ROUTED_HOLD_MARGIN = $(HOLD_SLACK_MARGIN)
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
