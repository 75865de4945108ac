# OpenROAD-flow-scripts settings of the venc engine from global routing on (included by flow/config.mk)

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(VENC_ROOT)/flow/global_route.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
# Timing is repaired at placement and after the tree. A repair pass at global routing would take hours
# at 375,000 cells and slack about 1 ns short, so it is skipped until the RTL is smaller.
export SKIP_INCREMENTAL_REPAIR = 1
# Detailed routing stops after 20 passes; what is left shows in the router's report and in sign-off's
# routing check.
export DETAILED_ROUTE_END_ITERATION = 20
# Antenna repair after detailed routing is off. In R14 the router finished without violations after
# eight passes (an hour at fourteen threads), and the repair that followed found 1,180 antenna
# violations, inserted 1,588 diodes and stopped the stage when detailed placement could not place 11
# of them (DPL-0036), so no routed database was written. Until the cause of those 11 is known, the
# violations stay in the routed layout, in the router's antenna report and in sign-off's antenna check.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export MAX_REPAIR_ANTENNAS_ITER_DRT = 2
