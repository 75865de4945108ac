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

# Slew and capacitance again, with the diodes in (off)
# The repairs of this stage run before the diodes above, which load the nets that they protect: on R33's
# routed layout the sign-off command read 5,929 pins over the slew limit at ss (the worst, 3.689 ns, at
# the diode pins of one net) and 934 over their capacitance limits (run R34). The block below runs
# repair_design once more on the global routes with the diodes, with 20% margins on both limits,
# inside an incremental global route, and a last antenna round. In both of its runs (R35) it stopped
# the stage with EST-0104 (inconsistent parasitics state) after 70 minutes, without a database: first
# in estimate_parasitics -global_routing, then, with that estimate made, in the repair that followed.
# The cause is not known, so it is off (VENC_REPAIR_WITH_DIODES = 1 runs it), and the repair stage on
# the routed layout (flow/eco.tcl) sizes up the drivers of what is over instead.
if {[info exists ::env(VENC_REPAIR_WITH_DIODES)] && $::env(VENC_REPAIR_WITH_DIODES)} {
    set parasitics ""
    foreach source {-global_routing -placement} {
        if {[catch {estimate_parasitics $source} message]} {
            utl::warn FLW 987 "estimate_parasitics $source after the antenna repair failed: $message"
        } else {
            set parasitics $source
            break
        }
    }
    if {$parasitics eq ""} {
        utl::warn FLW 988 "no parasitics after the antenna repair: slew and capacitance not repaired with the diodes"
    } else {
        utl::info FLW 989 "repair with the diodes at parasitics from estimate_parasitics $parasitics"
        set ::env(SLEW_MARGIN) 20
        set ::env(CAP_MARGIN) 20
        global_route -start_incremental
        repair_design_helper
        detailed_placement
        global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_diodes.rpt
        repair_antennas -iterations 1 -ratio_margin 30
        check_placement -verbose
        check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_final.log
    }
}
