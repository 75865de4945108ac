# Scan chains by leaf clock net
# Chains stitched by placement cross from one leaf buffer to another at almost every step, and at the
# fast corner the two ends of such a link can be clocked a nanosecond apart. R07 needed 5,610 hold
# buffers, nearly all on SCD pins, and they crowded the register groups that placement had packed
# tightest. Each chain keeps its flops, its first port and its last flop, and visits the others leaf
# net by leaf net, so that most links join flops on one leaf buffer. A walk down the tree (R09 to R13)
# put groups next to each other that the tree had split far apart, which left links of up to 3.85 mm
# that crossed the congested part of the core (R12, R13b); the groups now follow one another by
# distance.

source [file join [file dirname [info script]] port_buffers.tcl]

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
    for {set index 0} {$index < 8} {incr index} {
        # The chain starts behind the port's buffer, which stands beside the pin; one is put there if
        # the port has none (flow/port_buffers.tcl). Buffers that repairs put between the two are
        # passed over like those on the links, and go with them.
        set source [port_buffers::insert "scan_in\[$index\]" sky130_fd_sc_hd__buf_4 scan_in_$index]
        set chain {}
        set net $source
        while {1} {
            set buffers {}
            set inst [next_flop $net buffers]
            if {$inst eq "NULL"} {
                break
            }
            lappend chain $inst
            set net [output_net $inst]
        }

        if {[llength $chain] < 2} {
            utl::error FLW 962 "chain $index: [llength $chain] flops found from scan_in\[$index\]"
        }

        # Flops that share a leaf clock net stay together, nearest first, and the groups
        # follow one another by distance: from where the chain stands, the next group is the one whose
        # nearest flop is closest. The group of the last flop comes last, and that flop ends the chain.
        set last [lindex $chain end]
        set groups [dict create]
        foreach inst [lrange $chain 0 end-1] {
            set clock_net [[$inst findITerm CLK] getNet]
            set leaf [expr {$clock_net eq "NULL" ? "none" : [$clock_net getName]}]
            dict lappend groups $leaf $inst
        }
        set last_clock [[$last findITerm CLK] getNet]
        set last_leaf [expr {$last_clock eq "NULL" ? "none" : [$last_clock getName]}]
        set port_box [[$block findBTerm "scan_in\[$index\]"] getBBox]
        set here_x [$port_box xMin]
        set here_y [$port_box yMin]
        set order {}
        while {[dict size $groups]} {
            set best ""
            dict for {leaf members} $groups {
                if {$leaf eq $last_leaf && [dict size $groups] > 1} {
                    continue
                }
                foreach inst $members {
                    lassign [$inst getLocation] x y
                    set distance [expr {abs($x - $here_x) + abs($y - $here_y)}]
                    if {$best eq "" || $distance < [lindex $best 0]} {
                        set best [list $distance $leaf]
                    }
                }
            }
            set leaf [lindex $best 1]
            # Within the group: nearest flop next, starting from where the chain stands
            set members [dict get $groups $leaf]
            dict unset groups $leaf
            while {[llength $members]} {
                set pick 0
                set pick_distance ""
                set i 0
                foreach inst $members {
                    lassign [$inst getLocation] x y
                    set distance [expr {abs($x - $here_x) + abs($y - $here_y)}]
                    if {$pick_distance eq "" || $distance < $pick_distance} {
                        set pick $i
                        set pick_distance $distance
                    }
                    incr i
                }
                set inst [lindex $members $pick]
                set members [lreplace $members $pick $pick]
                lappend order $inst
                lassign [$inst getLocation] here_x here_y
            }
        }
        lappend order $last

        foreach inst $order {
            set scd [$inst findITerm SCD]
            if {[$scd getNet] ne $source} {
                $scd disconnect
                $scd connect $source
                incr relinked
            }
            set source [output_net $inst]
        }
        utl::info FLW 960 "chain $index: [llength $order] flops by leaf clock net and distance"
    }

    # The buffers that placement put on the old links are left without loads. Removed here, they stopped
    # the repair that follows in this session (R13d, R13e), so flow/dead_buffers.tcl removes them at the
    # start of global routing.
    utl::info FLW 961 "$relinked scan links moved"
}
