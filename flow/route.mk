# Routing settings for sfg

# Give the global router more rounds than the stock 30. The overflow at the
# channel mouths of the line-store pairs was still halving every five rounds
# when the stock limit ended it.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -congestion_report_iter_step 10 -verbose
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/global_route_layers.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/report_global_route.tcl

# Detailed route results and the routed DEF are written once filler cells are in
export POST_FILLCELL_TCL = $(FLOW_SCRIPTS)/report_route.tcl

# Hold slack to keep in hand on the extracted routes, for the sign-off's own extraction
export SFG_ROUTED_HOLD_MARGIN = 5
