# Clock pins of the registers behind a set of ports, through port buffers and any logic
#
# From each port the walk follows the nets, forward from an input or backward from an output, through
# every cell without a clock pin, and stops at the first cell with one: the registers on the ports'
# paths, whose clock arrivals the sign-off command's clocks check holds near their mean. Used by
# scripts/clock_report.tcl and by the repair stage on the routed layout (flow/clock_trim.tcl).
proc port_registers {ports direction} {
    set clock_pins {}
    set seen {}
    set frontier [lmap port $ports {get_nets [get_full_name $port]}]
    for {set depth 0} {$depth < 12 && [llength $frontier] > 0} {incr depth} {
        set next {}
        foreach net $frontier {
            if {$direction eq "in"} {
                set pins [get_pins -of_objects $net -filter "direction == input"]
            } else {
                set pins [get_pins -of_objects $net -filter "direction == output"]
            }
            foreach pin $pins {
                set cell [get_cells -of_objects $pin]
                set cell_name [get_full_name $cell]
                if {[dict exists $seen $cell_name]} {
                    continue
                }
                dict set seen $cell_name 1
                set clocks [get_pins -of_objects $cell -filter "is_clock == 1"]
                if {[llength $clocks] > 0} {
                    foreach clock_pin $clocks {
                        lappend clock_pins [get_full_name $clock_pin]
                    }
                    continue
                }
                if {$direction eq "in"} {
                    set onward [get_pins -of_objects $cell -filter "direction == output"]
                } else {
                    set onward [get_pins -of_objects $cell -filter "direction == input"]
                }
                foreach onward_pin $onward {
                    set onward_net [get_nets -quiet -of_objects $onward_pin]
                    if {$onward_net ne ""} {
                        lappend next $onward_net
                    }
                }
            }
        }
        set frontier $next
    }
    return [lsort -unique $clock_pins]
}
