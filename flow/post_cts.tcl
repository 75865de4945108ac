# Timing repair after the clock tree, with port delays from the built tree

# The flow has dropped SDC_FILE by this stage, so the SDC comes in under its own name.
set ::clock_tree_built 1
source $::env(VENC_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
