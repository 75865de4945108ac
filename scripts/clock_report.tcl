# Clock insertion delay and skew at the port registers, and the slew at every clock-tree pin, one
# corner and mode a session
#
# Usage: openroad -exit scripts/clock_report.tcl, with CLOCK_ODB, CLOCK_CORNER (slow or fast),
# FLOW_PLATFORM and optionally CLOCK_MODE (func or shift, func by default), CLOCK_SPEF and
# CLOCK_SLEW_LIMIT (ns, the SDC's limit by default) in the environment. Without a SPEF the wires come
# from placement estimates. With both corners loaded the clock arrivals would mix them, so each corner
# runs alone.

set root [file normalize [file dirname [info script]]/..]
set corner $::env(CLOCK_CORNER)
set cell_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram_lib $::env(FLOW_PLATFORM)/sram/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
set cell_lib [dict get {slow sky130_fd_sc_hd__ss_100C_1v60.lib fast sky130_fd_sc_hd__ff_n40C_1v95.lib} $corner]

read_liberty $cell_libs/$cell_lib
read_liberty $sram_lib
read_db $::env(CLOCK_ODB)
set ::clock_tree_built 1
set mode [expr {[info exists ::env(CLOCK_MODE)] && $::env(CLOCK_MODE) ne "" ? $::env(CLOCK_MODE) : "func"}]
read_sdc $root/constraints/$mode.sdc
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
    read_spef $::env(CLOCK_SPEF)
} else {
    source $::env(FLOW_PLATFORM)/setRC.tcl
    estimate_parasitics -placement
}
set_propagated_clock [all_clocks]
report_worst_slack -max

source $root/flow/port_registers.tcl

# Earliest and latest rising clock arrival, both from the late (setup) analysis, so that the
# spread is the tree's own skew without the early and late derates
proc arrival_range {clock_pins} {
    set arrivals {}
    foreach name $clock_pins {
        lappend arrivals [get_property [get_pins $name] arrival_max_rise]
    }
    return [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

set groups {
    source_inputs   core_clk      in  {src_valid src_data*}
    source_ready    core_clk      out {src_ready}
    bitstream_ready transport_clk in  {bs_ready}
    bitstream_out   transport_clk out {bs_valid bs_data* bs_last}
}

set failed 0
puts [format "CLOCK corner %s mode %s" $corner $mode]
puts [format "%-16s %-14s %9s %12s %12s %9s" group clock registers "earliest ns" "latest ns" "skew ns"]
foreach {group clock direction patterns} $groups {
    set clock_pins [port_registers [get_ports $patterns] $direction]
    if {[llength $clock_pins] == 0} {
        puts "CLOCK ERROR no registers behind $patterns"
        set failed 1
        continue
    }
    lassign [arrival_range $clock_pins] earliest latest
    puts [format "%-16s %-14s %9d %12.3f %12.3f %9.3f" $group $clock [llength $clock_pins] $earliest $latest \
        [expr {$latest - $earliest}]]
}

# Insertion delay over every register of each clock
foreach clock {core_clk transport_clk} {
    set clock_pins [lmap pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "is_clock == 1"] \
        {get_full_name $pin}]
    if {[llength $clock_pins] == 0} {
        puts "CLOCK ERROR no registers on $clock"
        set failed 1
        continue
    }
    lassign [arrival_range $clock_pins] earliest latest
    puts [format "%-16s %-14s %9d %12.3f %12.3f %9.3f" all_registers $clock [llength $clock_pins] $earliest $latest \
        [expr {$latest - $earliest}]]
}
# Slew at every pin of the clock trees
# The nets are found by a walk from the clock ports through buffers, inverters and clock gates. Both
# SDCs hold every pin to 1.5 ns (set_max_transition on the design), and the clock pins get no other limit.
set slew_limit [expr {[info exists ::env(CLOCK_SLEW_LIMIT)] && $::env(CLOCK_SLEW_LIMIT) ne "" ? $::env(CLOCK_SLEW_LIMIT) : 1.5}]
set block [ord::get_db_block]
set nets {}
set seen [dict create]
set frontier [list [[$block findBTerm core_clk] getNet] [[$block findBTerm transport_clk] getNet]]
while {[llength $frontier]} {
    set net [lindex $frontier end]
    set frontier [lrange $frontier 0 end-1]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
        continue
    }
    dict set seen [$net getName] 1
    lappend nets [$net getName]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock] || [$inst findITerm CLK] ne "NULL" && [$inst findITerm GCLK] eq "NULL"} {
            continue
        }
        foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                lappend frontier [$out getNet]
            }
        }
    }
}
set worst 0.0
set worst_pin ""
set over 0
set pins 0
foreach net_name $nets {
    foreach pin [get_pins -of_objects [get_nets $net_name]] {
        incr pins
        foreach property {slew_max_rise slew_max_fall} {
            set slew [get_property $pin $property]
            if {$slew eq ""} {
                puts "CLOCK ERROR no $property at [get_full_name $pin]"
                set failed 1
                continue
            }
            if {$slew > $worst} {
                set worst $slew
                set worst_pin [get_full_name $pin]
            }
            if {$slew > $slew_limit} {
                incr over
                puts [format "CLOCK SLEW OVER %s %s %.3f ns" [get_full_name $pin] $property $slew]
            }
        }
    }
}
if {$pins == 0} {
    puts "CLOCK ERROR no clock-tree pins found"
    set failed 1
}
puts [format "CLOCK slew: %d nets, %d pins, worst %.3f ns against %.3f ns, %d over" [llength $nets] $pins $worst \
    $slew_limit $over]
puts "CLOCK worst slew at $worst_pin"
if {$over > 0} {
    set failed 1
}
exit $failed
