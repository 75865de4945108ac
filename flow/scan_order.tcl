# Scan chains in clock-tree order
# Chains stitched by placement cross from one leaf buffer to another at almost every step, and at the
# fast corner the two ends of such a link can be clocked a nanosecond apart. R07 needed 5,610 hold
# buffers, nearly all on SCD pins, and they crowded the register groups that placement had packed
# tightest. Each chain keeps its flops, its first port and its last flop, and visits the others in the
# order of a walk down the clock tree, so that most links join flops on one leaf buffer.

namespace eval scan_order {
    variable block [ord::get_db_block]

    proc is_buffer {inst} {
        return [regexp {__[a-z0-9]*(buf|dly)[a-z0-9]*_[0-9]+$} [[$inst getMaster] getName]]
    }

    proc is_scan_flop {inst} {
        return [expr {[$inst findITerm SCD] ne "NULL"}]
    }

    proc output_of {inst} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                return [$iterm getNet]
            }
        }
        return NULL
    }

    # Rank of each flop in a depth-first walk from the clock ports
    variable rank [dict create]
    set stack {}
    foreach port {transport_clk core_clk} {
        lappend stack [[$block findBTerm $port] getNet]
    }
    set seen [dict create]
    while {[llength $stack]} {
        set net [lindex $stack end]
        set stack [lrange $stack 0 end-1]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        set children {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock]} {
                continue
            }
            if {[is_scan_flop $inst]} {
                if {[[$iterm getMTerm] getName] eq "CLK"} {
                    dict set rank [$inst getName] [dict size $rank]
                }
                continue
            }
            lappend children [output_of $inst]
        }
        foreach child [lreverse $children] {
            lappend stack $child
        }
    }

    # The next flop of a chain after a net, over buffers
    proc next_flop {net buffers_name} {
        upvar $buffers_name buffers
        set queue [list $net]
        while {[llength $queue]} {
            set current [lindex $queue 0]
            set queue [lrange $queue 1 end]
            foreach iterm [$current getITerms] {
                if {[$iterm isOutputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {[[$iterm getMTerm] getName] eq "SCD"} {
                    return $inst
                }
                if {[is_buffer $inst]} {
                    lappend buffers $inst
                    lappend queue [output_of $inst]
                }
            }
        }
        return NULL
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

    set relinked 0
    set link_buffers {}
    for {set index 0} {$index < 8} {incr index} {
        set source [[$block findBTerm "scan_in\[$index\]"] getNet]
        set chain {}
        set net $source
        while {1} {
            set buffers {}
            set inst [next_flop $net buffers]
            if {$inst eq "NULL"} {
                break
            }
            lappend link_buffers {*}$buffers
            lappend chain $inst
            set net [output_net $inst]
        }

        if {[llength $chain] < 2} {
            utl::error FLW 962 "chain $index: [llength $chain] flops found from scan_in\[$index\]"
        }

        # Flops the walk did not reach keep their place after the ranked ones.
        set keyed {}
        set position 0
        foreach inst [lrange $chain 0 end-1] {
            set name [$inst getName]
            set key [expr {[dict exists $rank $name] ? [dict get $rank $name] : 1000000 + $position}]
            lappend keyed [list $key $inst]
            incr position
        }
        set order [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]
        lappend order [lindex $chain end]

        foreach inst $order {
            set scd [$inst findITerm SCD]
            if {[$scd getNet] ne $source} {
                $scd disconnect
                $scd connect $source
                incr relinked
            }
            set source [output_net $inst]
        }
        utl::info FLW 960 "chain $index: [llength $order] flops in clock-tree order"
    }

    # Buffers left without loads
    set removed 0
    foreach inst [lreverse $link_buffers] {
        set net [output_of $inst]
        if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            incr removed
        }
    }
    utl::info FLW 961 "$relinked scan links moved, $removed scan buffers removed"
}
