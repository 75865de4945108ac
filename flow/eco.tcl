# Timing and antenna repair on the routed layout, at extracted parasitics (make eco)
#
# The repair at global routing works from estimated wires, and the routed layout reads worse: R19's
# repair ended at -2.162 ns and the sign-off command read -3.929 ns on the routed layout. This stage
# reads the routed wires as extracted with the rules that sign-off uses (max at the slow corner, min
# at the fast one; flow/eco_extract.tcl), repairs slew, capacitance, setup and hold there with the
# flow's margins, puts a diode beside each gate pin over an antenna ratio, legalizes only the changed
# cells, and routes again only the nets whose pins changed. Its result, 5_4_eco.odb, is not read by
# the finish stage yet: in its trial (run R20) the worst path ended worse than it started.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set ::clock_tree_built 1
source $::env(VENC_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set results $::env(RESULTS_DIR)

# Parasitics of the routed wires, extracted by flow/eco_extract.tcl in sessions of their own
foreach corner {slow fast} {
    read_spef -corner $corner $results/5_4_extract_5_3_fillcell_$corner.spef
}
remove_fillers
utl::info FLW 973 "before the repair"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 1
report_check_types -max_slew -max_capacitance -violators -digits 3 > $::env(REPORTS_DIR)/5_4_eco_electrical_before.rpt

# Antenna violations of the routed wires, read before anything changes
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas_before.log

# Nets as routed: each pin on the net with its cell's master and location. A net whose signature
# differs after the repair (a load moved to a new net, a pin swap, a resized, new or moved cell, a
# removed buffer) loses its wires and is routed again; every other net keeps them.
proc net_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
            [$inst getLocation]]
    }
    return [lsort $pins]
}
set signatures [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set signatures [$net getName] [net_signature $net]
    }
}
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

# The conb padding, as at every legalization
source [file join [file dirname [info script]] cell_padding.tcl]

# Parasitics of the nets that the repair changes
# The resizer keeps the extracted parasitics of the nets as routed and, with no source set, takes the
# Liberty's wire-load model for the nets that it changes (EST-0027). That misjudges every new net:
# rebuffering fails (RSZ-0075), and a clone that the repair put 940 um from its driver left a
# nor4_4 on 0.43 pF, -9.425 ns at the new extraction (run R20). Three other ways failed in R20:
# estimate_parasitics -placement, which the removal of buffers without loads at global routing runs
# (so flow/global_route.tcl is not sourced here), replaces the extraction of every net (-1.867 ns
# where the extraction gives -3.918 ns); placement as the source with an incremental global route
# started on the routed database stops the repair with GRT-0703; and a global route of the routed
# layout routes no net, since every net has its wires, so that the repair stops with RSZ-0074.
# Placement as the source without the incremental route keeps the extraction and buffers again
# (probe R20b); it is not yet this stage's setting.
set ::env(TNS_END_PERCENT) $::env(ECO_TNS_END_PERCENT)

# Repair
repair_design_helper
repair_timing_helper
utl::info FLW 974 "after the repair, with the changed nets at wire-load estimates"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 1

# Antenna diodes
# The repair after detailed routing in the route stage stopped on 11 diodes that the stock
# legalization could not place (run R14), so it is off there (flow/route.mk). Here a diode goes beside
# each gate pin that the router's check found over a ratio, and the legalization below places it with
# the other new cells; the net is then routed again with its diode.
set diode_master [[ord::get_db] findMaster $::env(ECO_DIODE_CELL)]
set diodes 0
set net_name ""
set pin_name ""
set pending {}
set report [open $::env(REPORTS_DIR)/5_4_eco_antennas_before.log]
while {[gets $report line] >= 0} {
    if {[regexp {^Net: (\S+)} $line -> net_name]} {
        set pin_name ""
    } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> pin_name]} {
    } elseif {[string match *VIOLATED* $line] && $pin_name ne ""} {
        dict set pending $pin_name $net_name
    }
}
close $report
# The report escapes brackets as the database keeps them, and a name may stand either way.
proc find_either {kind name} {
    set block [ord::get_db_block]
    set found [$block find$kind $name]
    if {$found eq "NULL"} {
        set found [$block find$kind [string map {\\ {}} $name]]
    }
    return $found
}
dict for {pin net_name} $pending {
    set net [find_either Net $net_name]
    set slash [string last / $pin]
    set inst [find_either Inst [string range $pin 0 [expr {$slash - 1}]]]
    if {$net eq "NULL" || $inst eq "NULL"} {
        utl::warn FLW 977 "antenna pin $pin on $net_name: not found after the repair"
        continue
    }
    set diode [odb::dbInst_create $block $diode_master "eco_antenna_$diodes"]
    lassign [$inst getLocation] x y
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm $::env(ECO_DIODE_PIN)] connect $net
    incr diodes
}
utl::info FLW 978 "$diodes antenna diodes for [dict size $pending] gate pins over a ratio"
global_connect

# Legalize the changed cells only
# Unchanged cells are locked, so that the placer moves nothing whose wires are kept.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement -max_displacement {2000 300}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets whose pins changed lose their wires
set rerouted 0
set kept 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    if {[dict exists $signatures $name] && [dict get $signatures $name] eq [net_signature $net]} {
        incr kept
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
set new_cells 0
set changed_cells 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
        incr new_cells
    } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
        incr changed_cells
    }
}
utl::info FLW 971 "$new_cells new cells, $changed_cells resized; $rerouted nets to route again, $kept kept"
# Guides for the nets without wires. An incremental global route, started on the routed database, had
# not ended after 30 minutes on 26,590 nets (run R20); a global route routes only the nets that have
# no wires.
global_route -congestion_report_file $::env(REPORTS_DIR)/5_4_eco_congestion.rpt -verbose

# Detailed routing of the open nets, as the route stage does it, then fill
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas_after.log
if {![design_is_routed]} {
    utl::error FLW 975 "nets are left unrouted after the engineering change"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $results/5_4_eco.odb
orfs_write_sdc $results/5_4_eco.sdc
