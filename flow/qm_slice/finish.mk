# clock tree
# Skew is bounded because the port budgets count from the mean arrival. CTS_ARGS replaces every stock option, so
# clustering and the repair of long clock nets are named again. Hold into the SRAMs needs a margin.
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size 8 -max_skew 0.15 -repair_clock_nets
export SKIP_CTS_REPAIR_TIMING = 1
export FLOW_SDC = $(SDC_FILE)
export POST_CTS_TCL = $(FLOW_DIR)/common/cts_repair.tcl
export HOLD_SLACK_MARGIN = 0.1

# repair
# Sign-off's slow corner takes the wire capacitance at 1.12 times the extraction rules, which the flow's
# estimates leave out, so repair keeps that share of each capacitance limit in hand.
export CAP_MARGIN = 15

# global route and antennas
# The stock antenna repair is replaced by one that keeps a margin below the ratio limits, because the detailed
# routes run longer than the guides.
export ANTENNA_CELL = sg13g2_antennanp
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/common/port_diodes.tcl
export SKIP_ANTENNA_REPAIR = 1
export ANTENNA_RATIO_MARGIN = 30
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/common/antenna_repair.tcl

# detailed route and fill
# The repair on the routes uses the router's own command, so its hook stands with the tools. The flow's hooks
# lose HOLD_SLACK_MARGIN after global routing, so that repair takes its own copy.
# Decap cells beside some cells break a Metal1 rule, so only fill cells close the rows.
export POST_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/tools/routed_repair.tcl
export ROUTED_HOLD_MARGIN = $(HOLD_SLACK_MARGIN)
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
