# Routing and finishing settings

export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/post_global_route.tcl

# Antenna repair with margin runs in POST_GLOBAL_ROUTE_TCL
export MAX_REPAIR_ANTENNAS_ITER_GRT =
export MAX_REPAIR_ANTENNAS_ITER_DRT = 1

# Metal fill from the platform's density rules
export USE_FILL = 1

# Global route
# This pass accepts the remaining overflow, so that detailed routing, the GDS and sign-off
# show where the layout stands (run grt-3); the signoff routing check still counts every miss.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 5 -congestion_report_iter_step 5 -verbose -allow_congestion

# The incremental route after repair stops with GRT-0229 (an edge usage of 65535) while
# overflow remains (run grt-3), so this pass repairs after the clock tree only.
export SKIP_INCREMENTAL_REPAIR = 1

# Detailed route, bounded while global routing still overflows
export DETAILED_ROUTE_END_ITERATION = 8
