# Timing and antenna repair on the routed layout, at extracted parasitics (make eco)
#
# The repair at global routing works from estimated wires, and the routed layout reads worse: on R33's
# layout hold was met with its 80 ps margin at global routing, and the sign-off command read -0.203 ns
# at ss on the routed wires (run R34). This stage reads the routed wires as extracted with the rules
# that sign-off uses (max at the slow corner, min at the fast one; flow/eco_extract.tcl), and mends
# them by edits in the database: port registers' clock pins moved to tree nets nearer their mean
# arrival (flow/clock_trim.tcl), delay cells ahead of the endpoints that miss hold, drivers one size up
# where slew or capacitance is over, and a diode beside each gate pin over an antenna ratio. It legalizes only the changed cells and routes again only the nets whose pins changed, inside
# an incremental global route, as 'signoff help closing' gives an ECO round on sky130hd. The finish
# stage reads its result (mk/flow.mk).
#
# The resizer cannot work in this session. In this OpenROAD, its first resize on a detailed-routed
# database stops the session in the global router's database callback (a crash), and inside an
# incremental global route it stops at the first changed net with RSZ-0074 (a route to one of two
# pins), with placement or detailed routing set as the parasitics source too. Both were seen on a
# small routed block of the flow's examples; edits made through the database itself route cleanly there.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set ::clock_tree_built 1
source $::env(VENC_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]
set results $::env(RESULTS_DIR)

# Parasitics of the routed wires, extracted by flow/eco_extract.tcl in sessions of their own
foreach corner {slow fast} {
    read_spef -corner $corner $results/5_4_extract_5_3_fillcell_$corner.spef
}
remove_fillers
proc report_state {when} {
    utl::info FLW 973 "$when"
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    report_tns -digits 1
    report_check_types -max_slew -max_capacitance -violators -digits 3 \
        > $::env(REPORTS_DIR)/5_4_eco_electrical_$when.rpt
}
report_state before

# The antenna violations of the routed wires come from the slow corner's extraction session
# (flow/eco_extract.tcl).

# Nets as routed: each pin on the net with its cell's master and location. A net whose signature
# differs after an edit (a load moved to a new net, a pin swap, a resized, new or moved cell, a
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
proc snapshot {} {
    global block signatures masters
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
}

# Antenna diodes
# The repair after detailed routing in the route stage stopped on 11 diodes that the stock
# legalization could not place (run R14), so it is off there (flow/route.mk). Here a diode goes beside
# each gate pin that the router's check found over a ratio, and the legalization places it with the
# other new cells; the net is then routed again with its diode.
# Reports print names with or without the escapes that the database keeps before brackets.
proc find_either {kind name} {
    set block [ord::get_db_block]
    set found [$block find$kind $name]
    if {$found eq "NULL"} {
        set found [$block find$kind [string map {\\ {}} $name]]
    }
    if {$found eq "NULL"} {
        set found [$block find$kind [string map {[ \\[ ] \\]} [string map {\\ {}} $name]]]
    }
    return $found
}
proc add_diodes {report_file} {
    global block diode_count
    set diode_master [[ord::get_db] findMaster $::env(ECO_DIODE_CELL)]
    set net_name ""
    set pin_name ""
    set pending {}
    set report [open $report_file]
    while {[gets $report line] >= 0} {
        if {[regexp {^Net: (\S+)} $line -> net_name]} {
            set pin_name ""
        } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> pin_name]} {
        } elseif {[string match *VIOLATED* $line] && $pin_name ne ""} {
            dict set pending $pin_name $net_name
        }
    }
    close $report
    set added 0
    dict for {pin net_name} $pending {
        set net [find_either Net $net_name]
        set slash [string last / $pin]
        set inst [find_either Inst [string range $pin 0 [expr {$slash - 1}]]]
        if {$net eq "NULL" || $inst eq "NULL"} {
            utl::warn FLW 977 "antenna pin $pin on $net_name: not found after the repair"
            continue
        }
        set diode [odb::dbInst_create $block $diode_master "eco_antenna_$diode_count"]
        lassign [$inst getLocation] x y
        $diode setLocation $x $y
        $diode setPlacementStatus PLACED
        [$diode findITerm $::env(ECO_DIODE_PIN)] connect $net
        incr diode_count
        incr added
    }
    utl::info FLW 978 "$added antenna diodes for [dict size $pending] gate pins over a ratio"
    global_connect
    return $added
}

# Legalize the changed cells only, and take the wires off the nets whose pins changed
# Unchanged cells are locked, so that the placer moves nothing whose wires are kept.
proc legalize_changes {} {
    global block signatures masters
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
}

# Global and detailed routing of the open nets, closing the incremental global route of the round
# The router can stop with DRT-1231 on a pin, of a net that was not changed, that no longer has an
# access point ('signoff help closing', ECOs on sky130hd: destroying those nets' wires and routing again
# served). Up to three such pins are taken so, one a try; any other stop ends the stage.
proc route_changes {round} {
    global block
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_4_eco_congestion_$round.rpt -verbose
    for {set try 0} {1} {incr try} {
        if {![catch {detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc_$round.rpt \
                -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1} message]} {
            break
        }
        if {$try >= 3 || ![regexp {Pin (\S+) does not have access point} $message -> pin]} {
            utl::error FLW 974 "detailed routing of the engineering change stopped (round $round): $message"
        }
        set slash [string last / $pin]
        set inst [find_either Inst [string range $pin 0 [expr {$slash - 1}]]]
        set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $pin [expr {$slash + 1}] end]]}]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getWire] eq "NULL"} {
            utl::error FLW 991 "detailed routing of the engineering change stopped (round $round) at $pin, whose net has no wire to take off: $message"
        }
        utl::warn FLW 990 "round $round: no access point at $pin; its net [[$iterm getNet] getName] is routed again"
        odb::dbWire_destroy [[$iterm getNet] getWire]
    }
    if {![design_is_routed]} {
        utl::error FLW 975 "nets are left unrouted after the engineering change (round $round)"
    }
}

# Hold: delay cells ahead of the endpoints under the margin
# Each endpoint under HOLD_SLACK_MARGIN at either corner gets the smallest delay cell, beside its pin,
# that brings it over the margin, or a second and third one; a cell stays only if the endpoint's setup
# slack stays at least the smaller of its value before and SETUP_SLACK_MARGIN. An endpoint that no cell
# mends so is listed and left. The new short nets have no extracted parasitics until the finish stage
# extracts them again.
set delay_masters {}
foreach name {sky130_fd_sc_hd__dlygate4sd1_1 sky130_fd_sc_hd__dlygate4sd2_1 sky130_fd_sc_hd__dlygate4sd3_1} {
    lappend delay_masters [$db findMaster $name]
}
set hold_count 0
proc pin_slack {iterm kind} {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    return [get_property $pin $kind]
}
proc insert_delay {iterm master} {
    global block hold_count
    set net [$iterm getNet]
    set inst [odb::dbInst_create $block $master eco_hold_$hold_count]
    set out [odb::dbNet_create $block eco_hold_${hold_count}_net]
    incr hold_count
    $iterm disconnect
    $iterm connect $out
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $out
    lassign [[$iterm getInst] getLocation] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}
proc remove_delay {iterm inst} {
    set net [[$inst findITerm A] getNet]
    set out [[$inst findITerm X] getNet]
    $iterm disconnect
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out
    $iterm connect $net
}
proc repair_hold {} {
    global delay_masters
    set margin $::env(HOLD_SLACK_MARGIN)
    # The database's pins first: the timer's path ends do not outlive a change to the netlist.
    set endpoints {}
    foreach path_end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
            -slack_max $margin] {
        set pin [$path_end pin]
        lappend endpoints [list [get_full_name $pin] [sta::sta_to_db_pin $pin]]
    }
    set mended 0
    set left {}
    foreach endpoint $endpoints {
        lassign $endpoint name iterm
        if {$iterm eq "NULL" || $iterm eq ""} {
            lappend left "$name (a port)"
            continue
        }
        set setup_floor [expr {min([pin_slack $iterm slack_max], $::env(SETUP_SLACK_MARGIN))}]
        set cells {}
        while {[llength $cells] < 3 && [pin_slack $iterm slack_min] < $margin} {
            # The smallest cell that reaches the margin and keeps setup, else the largest that keeps setup
            set chosen ""
            set fallback ""
            foreach master $delay_masters {
                set cell [insert_delay $iterm $master]
                set setup_kept [expr {[pin_slack $iterm slack_max] >= $setup_floor}]
                set hold_met [expr {[pin_slack $iterm slack_min] >= $margin}]
                remove_delay $iterm $cell
                if {!$setup_kept} {
                    break
                }
                set fallback $master
                if {$hold_met} {
                    set chosen $master
                    break
                }
            }
            if {$chosen eq ""} {
                set chosen $fallback
            }
            if {$chosen eq ""} {
                break
            }
            lappend cells [insert_delay $iterm $chosen]
        }
        set slack [pin_slack $iterm slack_min]
        if {$slack >= $margin} {
            incr mended
        } else {
            lappend left [format "%s (hold %.3f ns with %d delay cells)" $name $slack [llength $cells]]
        }
    }
    utl::info FLW 985 "hold: [llength $endpoints] endpoints under $margin ns, $mended mended, [llength $left] left"
    foreach line $left {
        puts "hold left: $line"
    }
}

# Slew and capacitance: the driver one size up
# Each net whose driver is over its capacitance limit, or whose pins are over the slew limit, gets its
# driver swapped for the next larger cell of the same kind, while one exists.
proc dont_use {name} {
    foreach pattern $::env(DONT_USE_CELLS) {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}
proc larger_master {master} {
    global db
    if {![regexp {^(.*)_([0-9]+)$} [$master getName] -> stem size]} {
        return NULL
    }
    set best NULL
    set best_size 0
    foreach lib [$db getLibs] {
        foreach candidate [$lib getMasters] {
            if {[regexp {^(.*)_([0-9]+)$} [$candidate getName] -> other other_size] && $other eq $stem
                && $other_size > $size && ($best eq "NULL" || $other_size < $best_size)
                && ![dont_use [$candidate getName]]} {
                set best $candidate
                set best_size $other_size
            }
        }
    }
    return $best
}
proc repair_electrical {report_file} {
    global block
    set drivers [dict create]
    set report [open $report_file]
    while {[gets $report line] >= 0} {
        if {![regexp {^(\S+)\s.*\(VIOLATED\)} $line -> name]} {
            continue
        }
        set slash [string last / $name]
        if {$slash < 0} {
            continue
        }
        set inst [find_either Inst [string range $name 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL"} {
            continue
        }
        set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver ne "NULL" && ![[[$driver getInst] getMaster] isBlock]} {
            dict set drivers [[$driver getInst] getName] [$driver getInst]
        }
    }
    close $report
    set swapped 0
    set left 0
    dict for {name inst} $drivers {
        set larger [larger_master [$inst getMaster]]
        if {$larger eq "NULL"} {
            incr left
            continue
        }
        $inst swapMaster $larger
        incr swapped
    }
    utl::info FLW 986 "slew and capacitance: [dict size $drivers] drivers, $swapped one size up, $left already largest"
    return $swapped
}

# The conb padding, as at every legalization
source [file join [file dirname [info script]] cell_padding.tcl]
set diode_count 0

# Round 0: the edits for timing, slew, capacitance and the routed layout's antenna pins
snapshot
global_route -start_incremental
# Port registers' clock arrivals near their mean (flow/clock_trim.tcl), ahead of the repairs that
# read the new arrivals
source [file join [file dirname [info script]] clock_trim.tcl]
clock_trim::run $::env(ECO_CLOCK_TRIM_MARGIN) $::env(ECO_CLOCK_TRIM_REACH) $::env(ECO_CLOCK_TRIM_MAX_LOADS)
# One size up may not be enough, and a larger driver loads the net before it: up to three passes, each
# on the violators that the timer reports after the last.
set report_file $::env(REPORTS_DIR)/5_4_eco_electrical_before.rpt
for {set pass 1} {$pass <= 3 && [repair_electrical $report_file] > 0} {incr pass} {
    set report_file $::env(REPORTS_DIR)/5_4_eco_electrical_pass$pass.rpt
    report_check_types -max_slew -max_capacitance -violators -digits 3 > $report_file
}
repair_hold
report_state edited
add_diodes $::env(REPORTS_DIR)/5_4_eco_antennas_before.log
legalize_changes
route_changes 0

# Further rounds for the antenna pins that the rerouted nets leave
for {set round 1} {$round <= $::env(ECO_ANTENNA_ROUNDS)} {incr round} {
    set report_file $::env(REPORTS_DIR)/5_4_eco_antennas_$round.log
    check_antennas -report_file $report_file
    snapshot
    global_route -start_incremental
    if {[add_diodes $report_file] == 0} {
        global_route -end_incremental
        break
    }
    legalize_changes
    route_changes $round
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas_after.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $results/5_4_eco.odb
orfs_write_sdc $results/5_4_eco.sdc
