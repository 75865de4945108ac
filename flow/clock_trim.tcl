# Clock arrivals of the port registers brought near their mean, by moving clock pins between tree nets
#
# The sign-off command's clocks check holds the registers on port paths within 3% of the period or
# 500 ps of their mean clock arrival at every corner ('signoff help timing'): 0.5 ns for core_clk and
# 0.6 ns for transport_clk in func mode, and 1.2 ns for both in shift mode, where scan_en reaches every
# scan flop, so that the whole scan tree counts. On R33's routed layout three core_clk port registers
# were 0.926 ns from the mean at ss in func mode, and 138 of 29,875 scan flops 1.401 ns in shift mode
# (run R34). The tree builder's insertion delay there spread over about 3 ns.
#
# Each register outside its target is moved, with its clock pin alone, to the tree net nearby whose
# arrival lands it nearest the mean, among the nets of its own clock domain: the same clock gate (or
# the clock port) above it, through the same number of inverters, so that the register sees the same
# clock edges and enables. Where no such net lies within reach, the pin of the tree cell above it
# (a buffer's input, or a clock gate's clock input) is moved instead, when every register below that
# cell stays inside its targets. The nets whose pins change lose their wires and are routed again with
# the repair stage's other changes (flow/eco.tcl). Arrivals are the late rising arrivals at the
# session's parasitics, worst over its corners.

source [file join [file dirname [info script]] port_registers.tcl]

namespace eval clock_trim {
    variable label
    variable driver_pin
    variable loads
    variable sink_clock
}

proc clock_trim::kind {master} {
    if {[regexp {__s?dlclkp_} $master]} {
        return gate
    }
    if {[regexp {__(clk)?inv_} $master]} {
        return inverter
    }
    if {[regexp {__(clkbuf|buf|clkdlybuf4s[0-9]+|dlygate4sd[0-9]|dlymetal6s[0-9]s)_[0-9]+$} $master]} {
        return buffer
    }
    return sink
}

# The clock domain of each tree net, from the clock ports down: the gate or port above it and the
# number of inverters since, modulo two. The sinks are the clock pins of every other cell.
proc clock_trim::walk {clock_ports} {
    variable label
    variable driver_pin
    variable loads
    variable sink_clock
    array unset label
    array unset driver_pin
    array unset loads
    array unset sink_clock
    set block [ord::get_db_block]
    set frontier {}
    foreach port $clock_ports {
        set bterm [$block findBTerm $port]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            utl::warn FLW 996 "clock trim: no clock port $port"
            continue
        }
        set net [$bterm getNet]
        set label([$net getName]) "$port:0"
        set sink_clock([$net getName]) $port
        lappend frontier $net
    }
    while {[llength $frontier]} {
        set net [lindex $frontier end]
        set frontier [lrange $frontier 0 end-1]
        set name [$net getName]
        set loads($name) {}
        lassign [split $label($name) :] root parity
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            lappend loads($name) $iterm
            set inst [$iterm getInst]
            set kind [kind [[$inst getMaster] getName]]
            if {$kind eq "sink"} {
                continue
            }
            if {$kind eq "gate" && [[$iterm getMTerm] getName] ne "CLK"} {
                continue
            }
            foreach out [$inst getITerms] {
                if {![$out isOutputSignal] || [$out getNet] eq "NULL"} {
                    continue
                }
                set out_name [[$out getNet] getName]
                if {[info exists label($out_name)]} {
                    continue
                }
                switch $kind {
                    gate {set label($out_name) "[$inst getName]:0"}
                    inverter {set label($out_name) "$root:[expr {1 - $parity}]"}
                    default {set label($out_name) $label($name)}
                }
                set sink_clock($out_name) $sink_clock($name)
                set driver_pin($out_name) $iterm
                lappend frontier [$out getNet]
            }
        }
    }
}

proc clock_trim::pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc clock_trim::arrival {iterm} {
    return [get_property [get_pins [pin_name $iterm]] arrival_max_rise]
}

# Register clock pins below a tree pin (the pin itself if it is a register's)
proc clock_trim::sinks_below {iterm} {
    variable loads
    set inst [$iterm getInst]
    if {[kind [[$inst getMaster] getName]] eq "sink"} {
        return [list $iterm]
    }
    set found {}
    set nets {}
    foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [[$out getNet] getName]
        }
    }
    while {[llength $nets]} {
        set name [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        if {![info exists loads($name)]} {
            continue
        }
        foreach load $loads($name) {
            set load_inst [$load getInst]
            if {[kind [[$load_inst getMaster] getName]] eq "sink"} {
                lappend found $load
                continue
            }
            foreach out [$load_inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend nets [[$out getNet] getName]
                }
            }
        }
    }
    return $found
}

# Nets of the subtree below a tree pin, which the pin must not move onto
proc clock_trim::nets_below {iterm} {
    variable loads
    set below [dict create]
    set nets {}
    foreach out [[$iterm getInst] getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [[$out getNet] getName]
        }
    }
    while {[llength $nets]} {
        set name [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        if {[dict exists $below $name]} {
            continue
        }
        dict set below $name 1
        if {![info exists loads($name)]} {
            continue
        }
        foreach load $loads($name) {
            foreach out [[$load getInst] getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend nets [[$out getNet] getName]
                }
            }
        }
    }
    return $below
}

# The tree net of the pin's domain whose nearest load within reach gives the pin the wanted arrival.
# Returns {net_name arrival_there distance} or {}.
proc clock_trim::best_net {iterm wanted reach max_loads} {
    variable label
    variable loads
    set net [$iterm getNet]
    set domain $label([$net getName])
    set below [nets_below $iterm]
    lassign [$iterm getAvgXY] found x y
    set best {}
    foreach name [array names label] {
        if {$label($name) ne $domain || $name eq [$net getName] || [dict exists $below $name]} {
            continue
        }
        if {[llength $loads($name)] >= $max_loads} {
            continue
        }
        set nearest ""
        set nearest_distance 0
        foreach load $loads($name) {
            lassign [$load getAvgXY] found load_x load_y
            set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
            if {$distance <= $reach && ($nearest eq "" || $distance < $nearest_distance)} {
                set nearest $load
                set nearest_distance $distance
            }
        }
        if {$nearest eq ""} {
            continue
        }
        set there [arrival $nearest]
        if {$there eq ""} {
            continue
        }
        set error [expr {abs($there - $wanted)}]
        if {$best eq "" || $error < [lindex $best 3]} {
            set best [list $name $there $nearest_distance $error]
        }
    }
    return $best
}

# One pass over the sets: each is {name limit clock_pin_names}. The targets are the limits less the
# margin. Returns the number of pins moved.
proc clock_trim::pass {sets margin reach max_loads} {
    variable driver_pin
    set block [ord::get_db_block]
    set means [dict create]
    set members [dict create]
    foreach set $sets {
        lassign $set name limit pins
        set sum 0.0
        foreach pin $pins {
            set sum [expr {$sum + [get_property [get_pins $pin] arrival_max_rise]}]
        }
        dict set means $name [expr {$sum / [llength $pins]}]
        foreach pin $pins {
            dict lappend members $pin [list $name [expr {$limit - $margin}]]
        }
    }
    set moved 0
    set left 0
    set done [dict create]
    foreach set $sets {
        lassign $set name limit pins
        set mean [dict get $means $name]
        foreach pin_name $pins {
            if {[dict exists $done $pin_name]} {
                continue
            }
            set pin [get_pins $pin_name]
            set arrival [get_property $pin arrival_max_rise]
            if {abs($arrival - $mean) <= $limit - $margin} {
                continue
            }
            set shift [expr {$mean - $arrival}]
            set iterm [sta::sta_to_db_pin $pin]
            set placed 0
            # The register's own pin first, then the tree pins above it
            for {set level 0} {$level < 8 && $iterm ne "" && $iterm ne "NULL"} {incr level} {
                set below [sinks_below $iterm]
                # Every register below must stay inside each of its targets
                set fits 1
                foreach sink $below {
                    set sink_name [pin_name $sink]
                    if {![dict exists $members $sink_name]} {
                        continue
                    }
                    set sink_arrival [arrival $sink]
                    foreach member [dict get $members $sink_name] {
                        lassign $member set_name target
                        if {abs($sink_arrival + $shift - [dict get $means $set_name]) > $target} {
                            set fits 0
                        }
                    }
                }
                if {$fits} {
                    set here [arrival $iterm]
                    set best [best_net $iterm [expr {$here + $shift}] $reach $max_loads]
                    if {$best ne ""} {
                        lassign $best net_name there distance error
                        if {abs($arrival + $there - $here - $mean) <= $limit - $margin} {
                            set old [[$iterm getNet] getName]
                            $iterm disconnect
                            $iterm connect [$block findNet $net_name]
                            utl::info FLW 992 [format "%s: %s moved from %s to %s (%.0f um), %.3f ns to about %.3f ns, mean %.3f ns" \
                                $name [pin_name $iterm] $old $net_name [expr {$distance / 1000.0}] $arrival \
                                [expr {$arrival + $there - $here}] $mean]
                            foreach sink $below {
                                dict set done [pin_name $sink] 1
                            }
                            set placed 1
                            incr moved
                            break
                        }
                    }
                }
                set net_name [[$iterm getNet] getName]
                if {![info exists driver_pin($net_name)]} {
                    break
                }
                set iterm $driver_pin($net_name)
            }
            if {!$placed} {
                incr left
                utl::warn FLW 993 [format "%s: %s at %.3f ns, %.3f ns from the mean, no tree net found for it" \
                    $name $pin_name $arrival [expr {$arrival - $mean}]]
            }
        }
    }
    utl::info FLW 994 "clock trim pass: $moved pins moved, $left registers left outside their targets"
    return $moved
}

# The sets of the sign-off command's clocks check, each clock in each mode: the port registers in
# func mode, every scan flop of the clock in shift mode (scan_en reaches them all). Clock gates are
# not among them: on R33's layout the command counted 29,875 registers in shift mode, the scan flops
# without the 197 gates, whose test enables scan_en drives too.
proc clock_trim::sets {} {
    variable sink_clock
    set sets {}
    set ports_of {core_clk {src_valid src_ready src_data* core_rst_n scan_in* scan_out*}
                  transport_clk {bs_valid bs_ready bs_data* bs_last transport_rst_n}}
    set func_limit {core_clk 0.5 transport_clk 0.6}
    dict for {clock patterns} $ports_of {
        set pins {}
        foreach port [get_ports $patterns] {
            set direction [expr {[get_property $port direction] eq "input" ? "in" : "out"}]
            foreach pin [port_registers [list $port] $direction] {
                set iterm [sta::sta_to_db_pin [get_pins $pin]]
                if {[kind [[[$iterm getInst] getMaster] getName]] ne "sink"} {
                    continue
                }
                set net [$iterm getNet]
                if {$net ne "NULL" && [info exists sink_clock([$net getName])] && $sink_clock([$net getName]) eq $clock} {
                    lappend pins $pin
                }
            }
        }
        set pins [lsort -unique $pins]
        if {[llength $pins]} {
            lappend sets [list func_$clock [dict get $func_limit $clock] $pins]
        }
        set scan {}
        foreach inst [[ord::get_db_block] getInsts] {
            if {[$inst findITerm SCE] eq "NULL" || [set clock_iterm [$inst findITerm CLK]] eq "NULL"
                || [kind [[$inst getMaster] getName]] ne "sink"} {
                continue
            }
            set net [$clock_iterm getNet]
            if {$net ne "NULL" && [info exists sink_clock([$net getName])] && $sink_clock([$net getName]) eq $clock} {
                lappend scan "[$inst getName]/CLK"
            }
        }
        if {[llength $scan]} {
            lappend sets [list shift_$clock 1.2 $scan]
        }
    }
    return $sets
}

# Report and move: CLOCK_TRIM_MARGIN (ns) under each limit, pins moved within CLOCK_TRIM_REACH (um)
# onto nets of fewer than CLOCK_TRIM_MAX_LOADS loads, up to two passes.
proc clock_trim::run {margin reach max_loads} {
    walk {core_clk transport_clk}
    set sets [sets]
    foreach set $sets {
        lassign $set name limit pins
        utl::info FLW 995 "clock trim: $name, [llength $pins] registers, limit $limit ns"
    }
    set reach_dbu [expr {round($reach * [[ord::get_db_block] getDbUnitsPerMicron])}]
    for {set round 1} {$round <= 2} {incr round} {
        if {[pass $sets $margin $reach_dbu $max_loads] == 0} {
            break
        }
        walk {core_clk transport_clk}
    }
}
