# Scan chains stitched by placement

# Hooks are sourced inside a procedure, so the script keeps its state in a namespace of its own.
namespace eval scan_stitch {
    variable block [ord::get_db_block]
    variable row_height [ord::microns_to_dbu 2.72]

    proc driver_of {net} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                return $iterm
            }
        }
        return ""
    }

    # The port that clocks a flop, through clock gates, buffers and inverters
    proc clock_root {iterm} {
        set net [$iterm getNet]
        while {$net ne "NULL"} {
            set ports [$net getBTerms]
            if {[llength $ports]} {
                return [[lindex $ports 0] getName]
            }
            set driver [driver_of $net]
            if {$driver eq ""} {
                return ""
            }
            set inst [$driver getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {__s?dlclkp_} $master]} {
                set net [[$inst findITerm CLK] getNet]
            } elseif {[regexp {__[a-z0-9]*(buf|dly|inv)[a-z0-9]*_[0-9]+$} $master]} {
                set net [[$inst findITerm A] getNet]
            } else {
                return ""
            }
        }
        return ""
    }

    proc is_scan_flop {inst} {
        return [regexp {__(sdf|sedf)[a-z]+_[0-9]+$} [[$inst getMaster] getName]]
    }

    # Flops by clock
    variable domains [dict create core_clk {} transport_clk {}]
    variable domain_of [dict create]
    foreach inst [$block getInsts] {
        if {![is_scan_flop $inst]} {
            continue
        }
        set root [clock_root [$inst findITerm CLK]]
        if {![dict exists $domains $root]} {
            utl::error FLW 941 "[$inst getName] is clocked from '$root', neither core_clk nor transport_clk"
        }
        dict lappend domains $root $inst
        dict set domain_of $inst $root
    }

    # Stages of synchronizers. A first stage takes D from a flop of the other clock, or from a constant
    # (reset synchronizers); the data input is followed back through up to three levels of logic, since
    # a reset copy takes the other domain's released reset through reset_sync's test-mode bypass mux.
    # A later stage takes D straight from an earlier stage.
    proc source_flop {net} {
        variable domain_of
        while {$net ne "NULL"} {
            set driver [driver_of $net]
            if {$driver eq ""} {
                return ""
            }
            set source [$driver getInst]
            if {[dict exists $domain_of $source]} {
                return $source
            }
            if {![regexp {__[a-z0-9]*(buf|dly)[a-z0-9]*_[0-9]+$} [[$source getMaster] getName]]} {
                return ""
            }
            set net [[$source findITerm A] getNet]
        }
        return ""
    }

    proc first_stage {inst} {
        variable domain_of
        set own [dict get $domain_of $inst]
        set nets [list [[$inst findITerm D] getNet]]
        for {set level 0} {$level < 4 && [llength $nets]} {incr level} {
            set next {}
            foreach net $nets {
                if {$net eq "NULL"} {
                    continue
                }
                set driver [driver_of $net]
                if {$driver eq ""} {
                    continue
                }
                set source [$driver getInst]
                if {[string match *conb* [[$source getMaster] getName]]} {
                    return 1
                }
                if {[dict exists $domain_of $source]} {
                    if {[dict get $domain_of $source] ne $own} {
                        return 1
                    }
                    continue
                }
                if {[[$source getMaster] isSequential]} {
                    continue
                }
                foreach iterm [$source getITerms] {
                    if {[$iterm isInputSignal]} {
                        lappend next [$iterm getNet]
                    }
                }
            }
            set nets $next
        }
        return 0
    }

    proc sync_stage {inst} {
        for {set depth 0} {$depth < 4 && $inst ne ""} {incr depth} {
            if {[first_stage $inst]} {
                return 1
            }
            set inst [source_flop [[$inst findITerm D] getNet]]
        }
        return 0
    }

    # Snake order: rows bottom to top, alternate rows run east to west
    proc snake {insts} {
        variable row_height
        set keyed {}
        foreach inst $insts {
            lassign [$inst getLocation] x y
            set row [expr {$y / $row_height}]
            lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
        }
        return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
    }

    proc find_port {name} {
        variable block
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
            utl::error FLW 942 "no port $name"
        }
        return $bterm
    }

    proc output_net {inst} {
        variable block
        set q [$inst findITerm Q]
        set net [$q getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
            $q connect $net
        }
        return $net
    }

    # Drop the tie that held a scan output low, and any buffer between them
    proc release_port {bterm} {
        set net [$bterm getNet]
        $bterm disconnect
        while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
            set driver ""
            set loads 0
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver $iterm
                } else {
                    incr loads
                }
            }
            if {$loads} {
                break
            }
            set next "NULL"
            if {$driver ne ""} {
                set inst [$driver getInst]
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal]} {
                        set next [$iterm getNet]
                    }
                }
                odb::dbInst_destroy $inst
            }
            odb::dbNet_destroy $net
            set net $next
        }
    }

    proc stitch {chain index} {
        variable block

        # No synchronizer stage ends a chain, or its output would reach a port: each stage but the last
        # must feed only the next one.
        for {set k [expr {[llength $chain] - 1}]} {$k > 0 && [sync_stage [lindex $chain $k]]} {incr k -1} {}
        set chain [concat [lreplace $chain $k $k] [list [lindex $chain $k]]]

        set scan_in [find_port "scan_in\[$index\]"]
        set source [$scan_in getNet]
        if {$source eq "NULL"} {
            set source [odb::dbNet_create $block "scan_in_$index"]
            $scan_in connect $source
        }
        foreach inst $chain {
            set scd [$inst findITerm SCD]
            $scd disconnect
            $scd connect $source
            set source [output_net $inst]
        }
        set scan_out [find_port "scan_out\[$index\]"]
        release_port $scan_out
        $scan_out connect $source
        utl::info FLW 943 "chain $index: [llength $chain] flops, [[lindex $chain 0] getName] to [[lindex $chain end] getName]"
    }

    # Seven core chains of equal length, then the transport chain
    # Each runs in a snake over the rows, so that the scan wires stay short.
    set core [snake [dict get $domains core_clk]]
    set count [llength $core]
    for {set index 0} {$index < 7} {incr index} {
        set first [expr {$index * $count / 7}]
        set next [expr {($index + 1) * $count / 7}]
        stitch [lrange $core $first [expr {$next - 1}]] $index
    }

    stitch [snake [dict get $domains transport_clk]] 7
}
