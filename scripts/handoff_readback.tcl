# Read-back of the hand-off abstract and one corner's timing model, as the chip would use them

set name $::env(HANDOFF_NAME)
set views $::env(HANDOFF_DIR)
set work $views/work
set corner $::env(HANDOFF_CORNER)
set lef $::env(HANDOFF_LEF)
set platform $::env(FLOW_PLATFORM)

# The top and the block are timed from the same extraction and constraints, so what parts them is the
# model's own simplification. It keeps one check value a port, its output tables take a lumped load,
# and the top's driver sees each input's whole net as one capacitance. We allow 20 ps, which leaves
# more than half of the 50 ps hold uncertainty at every port and is 0.15% of the core period. A port
# that drives a long net straight from its pin can miss it, because its driver sees far less than
# that capacitance through the wire.
set tolerance 0.020

set failures 0
proc verdict {passed text} {
    global corner failures
    puts "readback $corner: [expr {$passed ? "pass" : "FAIL"}] $text"
    if {!$passed} {
        incr failures
    }
}

# Abstract beside the kit's own views
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $lef
set master [[ord::get_db] findMaster $name]
if {$master eq "NULL"} {
    verdict 0 "$lef holds no macro $name"
    exit 1
}
verdict [expr {[$master getType] eq "BLOCK"}] "$name is of class [$master getType]"

# Signal pins, and supply pins at the met5 strap ends
set width [$master getWidth]
set lef_pins {}
foreach mterm [$master getMTerms] {
    set pin [$mterm getName]
    if {[$mterm getSigType] ni {POWER GROUND}} {
        dict set lef_pins $pin [string tolower [$mterm getIoType]]
        continue
    }
    set edges {west 0 east 0}
    set stray 0
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] ne "met5"} {
                incr stray
            } elseif {[$box xMin] == 0} {
                dict incr edges west
            } elseif {[$box xMax] == $width} {
                dict incr edges east
            } else {
                incr stray
            }
        }
    }
    verdict [expr {!$stray && [dict get $edges west] && [dict get $edges east]}] \
        "supply $pin: [dict get $edges west] met5 shapes at the west edge, [dict get $edges east] at the east edge, $stray elsewhere"
}

# Timing model against the abstract
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
read_liberty $views/${name}_$corner.lib
set lib_pins {}
set lib_names [lmap pin [get_lib_pins ${name}_$corner/$name/*] {get_name $pin}]
foreach pin [get_lib_pins ${name}_$corner/$name/*] {
    set pin_name [get_name $pin]
    if {[lsearch -glob $lib_names "$pin_name\\\[*"] >= 0} {
        continue
    }
    dict set lib_pins $pin_name [get_property $pin direction]
}
set differences {}
foreach pin [lsort -unique [concat [dict keys $lef_pins] [dict keys $lib_pins]]] {
    set lef_direction [expr {[dict exists $lef_pins $pin] ? [dict get $lef_pins $pin] : "missing"}]
    set lib_direction [expr {[dict exists $lib_pins $pin] ? [dict get $lib_pins $pin] : "missing"}]
    if {$lef_direction ne $lib_direction} {
        lappend differences "$pin (abstract $lef_direction, model $lib_direction)"
    }
}
verdict [expr {![llength $differences]}] \
    "[dict size $lef_pins] signal pins in the abstract, [dict size $lib_pins] in the model[expr {[llength $differences] ? ", differing: [join $differences {, }]" : ""}]"

# Top level with the block wired straight to its ports
set buses {}
foreach pin [dict keys $lef_pins] {
    if {[regexp {^(.*)\[(\d+)\]$} $pin - base bit]} {
        dict lappend buses $base $bit
    } else {
        dict set buses $pin {}
    }
}
set declarations {}
set connections {}
dict for {port bits} $buses {
    if {[llength $bits]} {
        set direction [dict get $lef_pins "$port\[[lindex $bits 0]\]"]
        set range "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] "
    } else {
        set direction [dict get $lef_pins $port]
        set range ""
    }
    lappend declarations "  $direction $range$port;"
    lappend connections ".$port\($port\)"
}
set top $work/${name}_top_$corner.v
set channel [open $top w]
puts $channel "module ${name}_top ([join [dict keys $buses] {, }]);"
puts $channel [join $declarations \n]
puts $channel "  $name u_$name ([join $connections {, }]);"
puts $channel "endmodule"
close $channel
read_verilog $top
link_design ${name}_top

# Port budgets of the block's functional constraints
# write_timing_model sets the derates aside while it makes the model, so the top is timed without them
# as well. Left in, they would count a second time on the model's clock-to-output arcs.
set ::clock_tree_built 1
set ::timing_corner $corner
read_sdc $views/${name}_func.sdc
unset_timing_derate
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1

foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set pin [get_full_name $source]
        verdict [expr {[dict exists $lib_pins $pin] && [get_property [get_lib_pins ${name}_$corner/$name/$pin] is_clock]}] \
            "[get_name $clock] enters at a clock pin of the model"
    }
}

# Port slacks against the block's own
# The block's timing without derates is what the model must reproduce. Its timing with them, as
# sign-off reads it, is shown beside it for the margin that the model leaves to the chip. Both count
# only paths that end at a clocked check or an output, as the top does here.
source [file join [file dirname [info script]] port_slack.tcl]

proc read_slacks {path} {
    set slacks {}
    set channel [open $path]
    foreach line [split [read $channel] \n] {
        if {[lindex $line 0] eq "slack"} {
            dict set slacks [lindex $line 1] [lrange $line 2 3]
        }
    }
    close $channel
    return $slacks
}
set nominal [read_slacks $work/nominal_$corner.txt]
set derated [read_slacks $work/timing_func_$corner.txt]

set compared 0
set misses {}
set worst {setup 0.0 hold 0.0}
set margin {setup 0.0 hold 0.0}
dict for {port block_slacks} $nominal {
    set port_object [get_ports -quiet $port]
    if {$port_object eq ""} {
        lappend misses "$port is timed in the block but is no port of the top"
        continue
    }
    foreach side {setup hold} block_slack $block_slacks derated_slack [dict get $derated $port] path_delay {max min} {
        set top_slack [port_slack $port_object $path_delay]
        if {$block_slack eq "none" || $top_slack eq "none"} {
            if {$block_slack ne $top_slack} {
                lappend misses "$port $side: block $block_slack ns, top $top_slack ns"
            }
            continue
        }
        incr compared
        set difference [expr {abs($top_slack - $block_slack)}]
        dict set worst $side [expr {max([dict get $worst $side], $difference)}]
        if {$difference > $tolerance} {
            lappend misses "$port $side: block $block_slack ns, top $top_slack ns"
        }
        if {$derated_slack ne "none"} {
            dict set margin $side [expr {max([dict get $margin $side], $top_slack - $derated_slack)}]
        }
    }
}
foreach miss [lrange $misses 0 9] {
    verdict 0 $miss
}
verdict [expr {$compared > 0 && ![llength $misses]}] [format \
    "%d port slacks compared, %d off by more than %.3f ns; largest difference %.4f ns in setup and %.4f ns in hold" \
    $compared [llength $misses] $tolerance [dict get $worst setup] [dict get $worst hold]]
puts [format "readback %s: the derates of sign-off take up to %.4f ns of setup slack and %.4f ns of hold slack from these ports" \
    $corner [dict get $margin setup] [dict get $margin hold]]

puts "readback $corner: $failures failed"
if {$failures} {
    exit 1
}
