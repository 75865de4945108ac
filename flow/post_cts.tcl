# Timing repair after the clock tree, with port delays from the built tree

# SRAM clock pins onto the register tree
# Each pin joins the nearest leaf buffer whose chain of tree buffers leads back to the pin's own clock net,
# so that no pin lands behind another group's clock gate.
set block [ord::get_db_block]

# The walk goes up through every buffer and inverter of the tree: the tree builder's clock buffers, its
# latency-balancing delay buffers (clkbuf_16 as well) and the plain buf_16 that its clock-net repair puts
# on a long trunk wire (wire164347 and two more on core_clk in R17's first tree). Stopping at those left
# no leaf under core_clk, and all twenty SRAM clock pins went to the root, clocked about 6 ns before
# the flops (-6.9 ns after the tree in R17's first try).
proc tree_root {net} {
    for {set depth 0} {$depth < 60} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return $net
        }
        set inst [$driver getInst]
        if {![regexp {^sky130_fd_sc_hd__(clkbuf|buf|clkinv|inv|clkdlybuf4s[0-9]+|dlygate4sd[0-9]|dlymetal6s[0-9]s)_[0-9]+$} [[$inst getMaster] getName]]} {
            return $net
        }
        set net [[$inst findITerm A] getNet]
    }
    return NULL
}

set leaves {}
foreach inst [$block getInsts] {
    if {![string match clkbuf_leaf_* [$inst getName]]} {
        continue
    }
    set output [[$inst findITerm X] getNet]
    lappend leaves [list $inst [[tree_root $output] getName]]
}

set joined 0
set unjoined {}
foreach item $::sram_clock_pins {
    lassign $item inst_name pin net_name
    set iterm [[$block findInst $inst_name] findITerm $pin]
    lassign [$iterm getAvgXY] found x y
    set best ""
    foreach leaf $leaves {
        lassign $leaf leaf_inst root_name
        if {$root_name ne $net_name} {
            continue
        }
        lassign [$leaf_inst getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $leaf_inst]
        }
    }
    if {$best eq ""} {
        utl::warn FLW 956 "$inst_name/$pin: no leaf buffer under $net_name"
        lappend unjoined $inst_name/$pin
        continue
    }
    $iterm connect [[[lindex $best 1] findITerm X] getNet]
    incr joined
}
utl::info FLW 957 "$joined SRAM clock pins joined to leaf buffers of the register tree"
# A pin at the root is clocked several nanoseconds before the flops: the stage stops instead.
if {[llength $unjoined] > 0} {
    utl::error FLW 966 "[llength $unjoined] SRAM clock pins found no leaf buffer of their clock: [lrange $unjoined 0 3]"
}

# Clock ports
# Each port's driver, a buf_4 by the SDC, met the tree's root 1.5 mm away: in R07 that wire cost 1.5 ns
# with a 2 ns edge and slowed the first tree buffer by another 0.7 ns at ss. A clkbuf_16 at the pin
# drives the wire instead. Every further buffer on the way cost about 0.27 ns more than the wire it
# shortened (trial trees of run R08), so another one follows only every 1,000 um.
source [file join [file dirname [info script]] relay.tcl]
foreach port {core_clk transport_clk} {
    set count [relay_net [[$block findBTerm $port] getNet] sky130_fd_sc_hd__clkbuf_16 1000 clkbuf_pin_$port]
    utl::info FLW 959 "$port: $count buffers from the pin to the tree"
}

# Registers on long clock-tree wires get clock buffers of their own groups (flow/clock_split.tcl), before
# the scan chains are ordered by leaf clock net.
source [file join [file dirname [info script]] clock_split.tcl]
clock_split 12 80 {2 sky130_fd_sc_hd__clkbuf_2 6 sky130_fd_sc_hd__clkbuf_4 12 sky130_fd_sc_hd__clkbuf_8} clkbuf_split

source [file join [file dirname [info script]] scan_order.tcl]

# In tree order most scan links are short, but where the order steps from one branch of the tree to the
# next a link can cross the die: on the R12 tree 602 of 30,949 links were over 500 um and the longest
# 3.85 mm. Such a wire loaded the flop's functional output (0.38 pF and 2 ns from clock to Q on the worst
# path of R12). A link over 150 um that shares its net with functional loads gets a buffer beside its
# driver, so that the functional net stays short; repair_design then buffers the link itself.
set scan_link_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2]
set isolated 0
foreach inst [$block getInsts] {
    set scd [$inst findITerm SCD]
    if {$scd eq "NULL"} {
        continue
    }
    set net [$scd getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] <= 2} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        continue
    }
    lassign [$scd getAvgXY] found x1 y1
    lassign [$driver getAvgXY] found x2 y2
    if {abs($x1 - $x2) + abs($y1 - $y2) <= [ord::microns_to_dbu 150]} {
        continue
    }
    set buffer [odb::dbInst_create $block $scan_link_master "scan_link_buf_$isolated"]
    lassign [[$driver getInst] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set link [odb::dbNet_create $block "scan_link_buf_${isolated}_net"]
    $scd disconnect
    $scd connect $link
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $link
    incr isolated
}
utl::info FLW 963 "$isolated scan links over 150 um buffered at their driver"
global_connect


# The flow has dropped SDC_FILE by this stage, so the SDC comes in under its own name.
set ::clock_tree_built 1
source $::env(VENC_SDC)
estimate_parasitics -placement
# The new link buffers and the moved SRAM clock pins leave long wires and slews that only repair_design fixes.
repair_design_helper
repair_timing_helper

# The hold buffers crowd the densest register groups (the source block register of enc_seq), where the
# stock window of 500 sites by 100 rows found no room in R07, so legalization may move cells further.
detailed_placement -max_displacement {2000 300}
check_placement -verbose
