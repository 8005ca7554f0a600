# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route_prepare.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route_finish.tcl

# FILL CELLS
# Decap cells break the kit's Metal1 spacing rule M1.b, so the rows get plain
# fillers.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# ECO
# Checks with less slack than this, at any corner and in any mode, start a
# repair of the routed design. Sign-off read a scan-mode hold path from an
# input port 0.05 ns worse than the flow's extraction did (-0.023 against
# +0.027 ns at fast), so the repair starts below 0.08 ns and takes hold to
# HOLD_SLACK_MARGIN.
export ECO_SLACK_LIMIT = 0.08
