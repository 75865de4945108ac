# Placed design and flow settings against the floorplan targets
#
# Usage: openroad -exit scripts/check_floorplan.tcl, with PLACED_ODB, FLOW_OUTLINE and FLOW_CONFIG in the environment.
# UTILIZATION_ODB, when set, is the database whose cells the utilization counts (the placed one of a final layout).
# UTILIZATION_WAIVER, when set, turns an outline sized off the target into a printed WAIVED line with its reason.

set target_utilization 46.0
set utilization_tolerance 1.0
set buffer_allowance 0.103
set target_aspect 1.4
set aspect_tolerance 0.01
set min_halo 5.0
set min_channel 30.0

set failures {}
proc fail {message} {
    global failures
    lappend failures $message
    puts "FAIL $message"
}

read_db $::env(PLACED_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} {
    return [ord::dbu_to_microns $value]
}

# Instances by kind
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}

# Utilization
# The target holds for the placed design. On a final database the diodes, the tree's inverters and the
# repairs' upsized cells of the later stages count too, so the final checks give the placed database
# of the same layout as UTILIZATION_ODB, and every other check below reads PLACED_ODB.
set utilization_block $block
if {[info exists ::env(UTILIZATION_ODB)] && $::env(UTILIZATION_ODB) ne ""} {
    set utilization_db [odb::dbDatabase_create]
    odb::read_db $utilization_db $::env(UTILIZATION_ODB)
    set utilization_block [[$utilization_db getChip] getBlock]
    puts "utilization: read from $::env(UTILIZATION_ODB)"
}
set cell_area 0.0
set buffer_area 0.0
set macro_area 0.0
foreach inst [$utilization_block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set box [$inst getBBox]
        set macro_area [expr {$macro_area + [um [$box getDX]] * [um [$box getDY]]}]
    } elseif {[$master getType] ni {CORE_WELLTAP CORE_SPACER} && ![string match *fill* [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
        if {[regexp {__(buf|bufbuf|clkbuf|clkdlybuf4s[0-9]+|dlygate4sd[0-9]|dlymetal6s[0-9]s)_[0-9]+$} [$master getName]]} {
            set buffer_area [expr {$buffer_area + $area}]
        }
    }
}
set utilization_core [$utilization_block getCoreArea]
set free_area [expr {[um [$utilization_core dx]] * [um [$utilization_core dy]] - $macro_area}]
set placed_utilization [expr {100.0 * $cell_area / $free_area}]
puts [format "utilization: placed cells %.0f um2 over a free core of %.0f um2 = %.1f%%" $cell_area $free_area $placed_utilization]

# The floorplan stage removes the synthesized netlist's buffers (REMOVE_ABC_BUFFERS), so every buffer and
# delay cell here is the flow's own. They are left out, and the other cells get the share that placement
# buffering added on the placement of commit 33dbba9 instead (201,134 um2 on 1,954,022 um2, 10.3%). Tree,
# hold and routing buffers then do not count. A database before repair reads lower by the cells that
# repair sizes up, 2.4% of the area on that placement.
# CELL_AREA_SCALE=1.35 counts those cells 35% larger, which must fail.
set area_scale [expr {[info exists ::env(CELL_AREA_SCALE)] && $::env(CELL_AREA_SCALE) ne "" ? $::env(CELL_AREA_SCALE) : 1.0}]
set netlist_area [expr {($cell_area - $buffer_area) * $area_scale}]
set buffered_utilization [expr {100.0 * $netlist_area * (1.0 + $buffer_allowance) / $free_area}]
puts [format "utilization: netlist cells %.0f um2 and %.1f%% for placement buffers = %.1f%% (target %.0f%%)" \
    $netlist_area [expr {100.0 * $buffer_allowance}] $buffered_utilization $target_utilization]
if {$buffered_utilization > $target_utilization + $utilization_tolerance} {
    fail [format "utilization of the netlist cells with placement buffers %.1f%% is over %.0f%%" $buffered_utilization $target_utilization]
}

# Outline sizing
set synth_area ""
if {[file exists $::env(FLOW_OUTLINE)]} {
    set channel [open $::env(FLOW_OUTLINE) r]
    regexp {VENC_CELL_AREA = ([0-9.]+)} [read $channel] -> synth_area
    close $channel
}
if {$synth_area eq ""} {
    fail "no cell area in $::env(FLOW_OUTLINE): the outline was not sized by flow/outline.tcl"
} else {
    set synth_utilization [expr {100.0 * $synth_area / $free_area}]
    puts [format "utilization: sizing cell area %.0f um2 = %.1f%% (target %.0f%%)" $synth_area $synth_utilization $target_utilization]
    if {abs($synth_utilization - $target_utilization) > $utilization_tolerance} {
        set message [format "utilization of the sizing cell area %.1f%% is not %.0f%%" $synth_utilization $target_utilization]
        # A waiver names its reason, and the miss is still printed
        if {[info exists ::env(UTILIZATION_WAIVER)] && [string trim $::env(UTILIZATION_WAIVER)] ne ""} {
            puts "WAIVED $message: $::env(UTILIZATION_WAIVER)"
        } else {
            fail $message
        }
    }
}

# Outline
set aspect [expr {double([$die dx]) / [$die dy]}]
puts [format "outline: die %.2f x %.2f um, aspect %.3f" [um [$die dx]] [um [$die dy]] $aspect]
if {abs($aspect - $target_aspect) > $aspect_tolerance * $target_aspect} {
    fail [format "die aspect %.3f is not %.1f:1" $aspect $target_aspect]
}

# Macro orientations and the edges they turn to the logic
# The macros stand in a column along the west or the east core edge, 20 um in from it (flow/floorplan.tcl).
# Port 0's address edge faces the band between the columns, and port 0's data faces a channel of its
# column, never the core's north or south edge.
set center [expr {([$core xMin] + [$core xMax]) / 2}]
proc pin_center {inst name} {
    set box [[$inst findITerm $name] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set columns [dict create west {} east {}]
foreach inst $macros {
    set name [$inst getName]
    set orient [$inst getOrient]
    set box [$inst getBBox]
    if {$orient ni {R0 MX MY R180}} {
        fail "$name is in $orient, not R0, MX, MY or R180"
        continue
    }
    lassign [pin_center $inst {dout0[0]}] data_x data_y
    lassign [pin_center $inst {addr0[7]}] address_x address_y
    set data_edge [expr {abs($data_y - [$box yMin]) < abs($data_y - [$box yMax]) ? "south" : "north"}]
    set address_edge [expr {abs($address_x - [$box xMin]) < abs($address_x - [$box xMax]) ? "west" : "east"}]
    set place [expr {[$box xMax] < $center ? "west" : "east"}]
    dict lappend columns $place $inst
    puts "macro $name: $place column, $orient, data $data_edge, address $address_edge"
    set wanted [expr {$place eq "west" ? "east" : "west"}]
    if {$address_edge ne $wanted} {
        fail "$name in the $place column turns port 0's address edge $address_edge, away from the band"
    }
    if {($data_edge eq "south" && [$box yMin] - [$core yMin] < [ord::microns_to_dbu $min_channel])
            || ($data_edge eq "north" && [$core yMax] - [$box yMax] < [ord::microns_to_dbu $min_channel])} {
        fail "$name turns port 0's data edge to the die edge"
    }
}

# Channels and halos
# Macros side by side need a channel between them, and so do the macros of one column above each other.
foreach a $macros {
    set box_a [$a getBBox]
    foreach b $macros {
        set box_b [$b getBBox]
        if {$a eq $b} {
            continue
        }
        if {[$box_a yMax] > [$box_b yMin] && [$box_b yMax] > [$box_a yMin] && [$box_b xMin] >= [$box_a xMax]} {
            set gap [um [expr {[$box_b xMin] - [$box_a xMax]}]]
        } elseif {[$box_a xMax] > [$box_b xMin] && [$box_b xMax] > [$box_a xMin] && [$box_b yMin] >= [$box_a yMax]} {
            set gap [um [expr {[$box_b yMin] - [$box_a yMax]}]]
        } else {
            continue
        }
        if {$gap < $min_channel} {
            fail [format "channel of %.2f um between %s and %s" $gap [$a getName] [$b getName]]
        }
    }
}
set halo_dbu [ord::microns_to_dbu $min_halo]
foreach inst $macros {
    set halo [$inst getHalo]
    if {$halo eq "NULL" || min([$halo xMin], [$halo yMin], [$halo xMax], [$halo yMax]) < $halo_dbu} {
        fail "[$inst getName] has no halo of $min_halo um"
    }
}
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[$box xMax] > [$keep xMin] - $halo_dbu && [$box xMin] < [$keep xMax] + $halo_dbu
                && [$box yMax] > [$keep yMin] - $halo_dbu && [$box yMin] < [$keep yMax] + $halo_dbu} {
            if {[incr intruders] <= 10} {
                fail "[$inst getName] lies within $min_halo um of [$macro getName]"
            }
        }
    }
}
puts "halos: $intruders cells inside a macro keep-out"

# Pin sides
set sides {
    core_clk west core_rst_n west src_* west
    transport_clk east transport_rst_n east bs_* east
    scan_* south test_mode south
}
# The bottom macro of each column stands on the core's south edge, and no scan pin may lie below it.
set south_row {}
foreach inst $macros {
    if {[[$inst getBBox] yMin] <= [$core yMin] + [ord::microns_to_dbu 35.0]} {
        lappend south_row [$inst getBBox]
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set wanted ""
    foreach {pattern side} $sides {
        if {[string match $pattern $name]} {
            set wanted $side
            break
        }
    }
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[$box xMin] <= [$die xMin]} {
                set side west
            } elseif {[$box xMax] >= [$die xMax]} {
                set side east
            } elseif {[$box yMin] <= [$die yMin]} {
                set side south
            } elseif {[$box yMax] >= [$die yMax]} {
                set side north
            } else {
                set side inside
            }
            if {$side ne $wanted} {
                fail "pin $name is on the $side side, not the $wanted side"
            }
            if {$side eq "south"} {
                foreach macro $south_row {
                    if {[$box xMax] > [$macro xMin] - $halo_dbu && [$box xMin] < [$macro xMax] + $halo_dbu} {
                        fail "pin $name lies under a column's bottom macro, not under the band"
                    }
                }
            }
            if {$layer ni {met1 met2 met3 met4 met5}} {
                fail "pin $name is on $layer"
            }
        }
    }
}

# Routing layers
set settings [open $::env(FLOW_CONFIG) r]
set config [read $settings]
close $settings
foreach {variable wanted} {MIN_ROUTING_LAYER met1 MAX_ROUTING_LAYER met5} {
    if {![regexp "export $variable = (\\S+)" $config -> value] || $value ne $wanted} {
        fail "$variable is not $wanted in $::env(FLOW_CONFIG)"
    }
}
# Routed wires stay within the routing layers, read from the router's length on each layer of each net.
# ROUTING_LAYERS narrows the range (the check was seen to fail with "met2 met5" on the R14 layout).
# An unrouted database has no wires, and this part then judges nothing.
set tech [ord::get_db_tech]
lassign [expr {[info exists ::env(ROUTING_LAYERS)] && $::env(ROUTING_LAYERS) ne "" ? $::env(ROUTING_LAYERS) : "met1 met5"}] bottom top
set bottom_level [[$tech findLayer $bottom] getRoutingLevel]
set top_level [[$tech findLayer $top] getRoutingLevel]
set layer_of {}
foreach layer [$tech getLayers] {
    dict set layer_of [$layer getNumber] $layer
}
set routed 0
set outside {}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    incr routed
    set index 0
    foreach length [drt::route_layer_lengths $wire] {
        if {$length > 0} {
            if {![dict exists $layer_of $index]} {
                fail "net [$net getName] has wire on layer number $index, which the technology does not have"
            } else {
                set layer [dict get $layer_of $index]
                set level [$layer getRoutingLevel]
                if {$level != 0 && ($level < $bottom_level || $level > $top_level)} {
                    dict lappend outside [$layer getName] [$net getName]
                }
            }
        }
        incr index
    }
}
dict for {name nets} $outside {
    fail "[llength $nets] nets have wire on $name, outside $bottom to $top (first: [lindex $nets 0])"
}
puts "routing: $routed routed nets, wires checked against $bottom to $top"

# Supply pins
# Each met5 strap that reaches the die edge has a pin at both its ends, and there are no others.
set met5 [[ord::get_db_tech] findLayer met5]
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set ends {}
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [$wire getTechLayer] ne $met5} {
                continue
            }
            if {[$wire xMin] <= [$die xMin]} {
                dict set ends "west [$wire yMin]" 0
            }
            if {[$wire xMax] >= [$die xMax]} {
                dict set ends "east [$wire yMin]" 0
            }
        }
    }
    set bterm [$block findBTerm $net_name]
    set pins 0
    if {$bterm ne "NULL"} {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                incr pins
                set side [expr {[$box xMin] <= [$die xMin] ? "west" : ([$box xMax] >= [$die xMax] ? "east" : "")}]
                if {[$box getTechLayer] ne $met5 || $side eq "" || ![dict exists $ends "$side [$box yMin]"]} {
                    fail [format "%s pin at (%.2f %.2f) on %s is not at an end of a met5 strap" $net_name \
                        [um [$box xMin]] [um [$box yMin]] [[$box getTechLayer] getName]]
                } else {
                    dict set ends "$side [$box yMin]" 1
                }
            }
        }
    }
    set unfed [llength [dict keys [dict filter $ends value 0]]]
    puts "supply: $net_name has $pins pins on [dict size $ends] strap ends"
    if {[dict size $ends] == 0} {
        fail "$net_name has no met5 strap reaching the die edge"
    }
    if {$unfed} {
        fail "$net_name has $unfed met5 strap ends without a pin"
    }
}

# Scan chains
# Each scan output is traced back, through buffers, flop by flop to its scan input.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}
proc through_buffers {net} {
    while {$net ne "NULL"} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            return [list $net ""]
        }
        set inst [$driver getInst]
        if {![regexp {__[a-z0-9]*(buf|dly)[a-z0-9]*_[0-9]+$} [[$inst getMaster] getName]]} {
            return [list $net $inst]
        }
        set net [[$inst findITerm A] getNet]
    }
    return [list NULL ""]
}
proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return ""
        }
        set source [$driver getInst]
        set master [[$source getMaster] getName]
        if {[regexp {__s?dlclkp_} $master]} {
            set net [[$source findITerm CLK] getNet]
        } elseif {[regexp {__[a-z0-9]*(buf|dly|inv)[a-z0-9]*_[0-9]+$} $master]} {
            set net [[$source findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

set scan_flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {__(sdf|sedf)[a-z]+_[0-9]+$} $master]} {
        incr scan_flops
    } elseif {[regexp {__(df|edf|dl)[a-z]+_[0-9]+$} $master]} {
        fail "[$inst getName] is a $master, not a scan flop"
    }
}
set seen [dict create]
set core_lengths {}
for {set index 0} {$index < 8} {incr index} {
    set wanted_clock [expr {$index < 7 ? "core_clk" : "transport_clk"}]
    set scan_in [[$block findBTerm "scan_in\[$index\]"] getNet]
    lassign [through_buffers [[$block findBTerm "scan_out\[$index\]"] getNet]] net inst
    set length 0
    set last ""
    while {$inst ne ""} {
        if {![regexp {__(sdf|sedf)} [[$inst getMaster] getName]]} {
            fail "chain $index passes through [$inst getName], not a scan flop"
            break
        }
        if {[dict exists $seen $inst]} {
            fail "chain $index meets [$inst getName] a second time"
            break
        }
        dict set seen $inst $index
        if {$last eq ""} {
            set last $inst
        }
        if {[clock_port $inst] ne $wanted_clock} {
            fail "chain $index holds [$inst getName], clocked from '[clock_port $inst]', not $wanted_clock"
        }
        incr length
        lassign [through_buffers [[$inst findITerm SCD] getNet]] net inst
    }
    if {$net ne $scan_in} {
        fail "chain $index does not start at scan_in\[$index\]"
    }
    if {$last ne ""} {
        lassign [through_buffers [[$last findITerm D] getNet]] net source
        if {$source ne "" && ([string match *conb* [[$source getMaster] getName]]
                || ([regexp {__(sdf|sedf)} [[$source getMaster] getName]] && [clock_port $source] ne [clock_port $last]))} {
            fail "chain $index ends on [$last getName], the first stage of a synchronizer"
        }
    }
    if {$index < 7} {
        lappend core_lengths $length
    }
    puts "scan: chain $index has $length flops on $wanted_clock"
}
if {[dict size $seen] != $scan_flops} {
    fail "the chains hold [dict size $seen] of $scan_flops scan flops"
}
if {[llength $core_lengths] && [tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] > 1} {
    fail "core_clk chains are not balanced: $core_lengths"
}

if {[llength $failures]} {
    puts "check-floorplan: FAIL ([llength $failures] findings)"
    exit 1
}
puts "check-floorplan: pass"
