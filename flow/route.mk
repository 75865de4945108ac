# OpenROAD-flow-scripts settings of the venc engine from global routing on (included by flow/config.mk)

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(VENC_ROOT)/flow/global_route.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
# Timing is repaired at placement and after the tree. A repair pass at global routing would take hours
# at 375,000 cells and slack about 1 ns short, so it is skipped until the RTL is smaller.
export SKIP_INCREMENTAL_REPAIR = 1
# Detailed routing stops after 20 passes and the antenna repair after two rounds, each of which
# routes again; what is left shows in the router's report and in sign-off's routing check.
export DETAILED_ROUTE_END_ITERATION = 20
export MAX_REPAIR_ANTENNAS_ITER_DRT = 2
