# Antenna repair with a margin, at the end of global routing
#
# The flow's own repair at this stage works to the rules' ratios on the global routes, and the detailed
# routes then differ from them: in R17 it left 49 nets over (5,537 before its first round), and the
# router's check after detailed routing found 1,418. The repair after detailed routing stays off
# (route.mk). This repair, which takes the flow's place (SKIP_ANTENNA_REPAIR), works each net to 30%
# under its ratio, so that a detailed route somewhat longer on a layer than its guide still passes.
# The guides that detailed routing reads are the ones that this repair leaves in the database.
set antenna_rounds $::env(MAX_REPAIR_ANTENNAS_ITER_GRT)
repair_antennas -iterations $antenna_rounds -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
