# Clock nets back to one net each, ahead of the tree builder

source [file join [file dirname [info script]] cell_padding.tcl]

set block [ord::get_db_block]
set removed 0
foreach inst [$block getInsts] {
    if {![string match prebuf_clock_* [$inst getName]]} {
        continue
    }
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $inst} {
            $iterm disconnect
            $iterm connect $input
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
}
utl::info FLW 953 "$removed placement buffers taken off the clock nets"

# SRAM clock pins off the clock nets
# The tree builder would put the macros on a tree of their own, clocked earlier than the flops. Their
# clock pins are taken off here and hung on leaf buffers of the register tree by flow/post_cts.tcl, so
# that the read data, due after the falling edge, and the address setup both keep the flops' timing.
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach pin {clk0 clk1} {
        set iterm [$inst findITerm $pin]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        lappend ::sram_clock_pins [list [$inst getName] $pin [$net getName]]
        $iterm disconnect
    }
}
utl::info FLW 955 "[llength $::sram_clock_pins] SRAM clock pins held off the tree"

# Reset synchronizers at their pins
# A reset's input delay counts from the mean clock arrival at the registers, and its bound ignores
# latency, so the path from the pin must stay short (R07: 1.7 ns of buffered wire, -2.3 ns). The
# synchronizer flops and their test bypass move next to the pin, the buffers in between go, and the
# bypass output gets a buffer chain to the reset tree that placement built.
source [file join [file dirname [info script]] relay.tcl]
source [file join [file dirname [info script]] port_buffers.tcl]

# The buffers that a net reaches through buffer chains, and the other input pins there, each with the
# net it sits on
proc buffered_loads {net} {
    set buffers {}
    set loads {}
    set queue [list $net]
    while {[llength $queue]} {
        set current [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[regexp {__[a-z0-9]*(buf|dly)[a-z0-9]*_[0-9]+$} [[$inst getMaster] getName]]} {
                lappend buffers $inst
                lappend queue [[$inst findITerm X] getNet]
            } else {
                lappend loads [list $iterm $current]
            }
        }
    }
    return [list $buffers $loads]
}

set core [$block getCoreArea]
foreach port {core_rst_n transport_rst_n} {
    set bterm [$block findBTerm $port]
    set net [$bterm getNet]
    lassign [buffered_loads $net] buffers reached
    set loads {}
    foreach pair $reached {
        lappend loads [lindex $pair 0]
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
    set dropped {}
    foreach inst $buffers {
        lappend dropped [[$inst findITerm X] getNet]
        odb::dbInst_destroy $inst
    }
    foreach dropped_net $dropped {
        odb::dbNet_destroy $dropped_net
    }

    set box [$bterm getBBox]
    set x [expr {max([$core xMin] + [ord::microns_to_dbu 10], min([$core xMax] - [ord::microns_to_dbu 30], [$box xMin]))}]
    set y [expr {max([$core yMin], min([$core yMax] - [ord::microns_to_dbu 10], [$box yMin]))}]
    # The port keeps a buffer, beside its pin and ahead of the moved cells (flow/port_buffers.tcl)
    port_buffers::insert $port sky130_fd_sc_hd__buf_4 port_$port
    incr x [ord::microns_to_dbu 6]
    set moved {}
    foreach iterm $loads {
        set inst [$iterm getInst]
        if {[lsearch -exact $moved $inst] >= 0} {
            continue
        }
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr x [ord::microns_to_dbu 6]
        lappend moved $inst
    }
    # Placement also buffered the nets between the moved cells (the first stage to the second, the
    # second to the bypass) where they sat before the move; left in place, such a buffer takes the net
    # across the core and back (R17: a placement buffer 3.9 mm east on the net from the second stage
    # to the bypass, -1.268 ns recovery on the reset tree after the clock tree). A moved cell that a
    # buffer chain reaches is put on the driver's own net, and a buffer left without loads goes.
    set rejoined 0
    set inner_buffers {}
    foreach inst $moved {
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            set source [$iterm getNet]
            lassign [buffered_loads $source] chain reached
            lappend inner_buffers {*}$chain
            foreach pair $reached {
                lassign $pair load on
                if {$on ne $source && [lsearch -exact $moved [$load getInst]] >= 0} {
                    $load disconnect
                    $load connect $source
                    incr rejoined
                }
            }
        }
    }
    set inner_removed 0
    foreach inst [lreverse $inner_buffers] {
        set out [[$inst findITerm X] getNet]
        if {[llength [$out getITerms]] == 1 && [llength [$out getBTerms]] == 0} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $out
            incr inner_removed
        }
    }
    utl::info FLW 967 "$port: $rejoined pins of moved cells put on their drivers' nets, $inner_removed buffers between them removed"
    set relays 0
    foreach inst $moved {
        if {![string match *mux* [[$inst getMaster] getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                incr relays [relay_net [$iterm getNet] sky130_fd_sc_hd__buf_8 400 relay_$port]
            }
        }
    }
    utl::info FLW 958 "$port: [llength $moved] cells moved to the pin, [llength $buffers] buffers removed, $relays relay buffers"
}

# The test-mode net
# test_mode is held constant in both modes, so no repair looks at its net, and once the bypass muxes
# sit at the reset pins it runs from its pin on the south edge to the west and east edges (R17: 5.78
# ns of slew at the mux selects, over the 1.5 ns limit). Each load gets a buffer beside the pin and a
# buffer chain of its own.
set bterm [$block findBTerm test_mode]
set net [$bterm getNet]
set box [$bterm getBBox]
set buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_8]
set x [expr {max([$core xMin], min([$core xMax] - [$buffer_master getWidth], [$box xMin]))}]
set y [expr {max([$core yMin], min([$core yMax] - [$buffer_master getHeight], [$box yMin]))}]
set loads {}
foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
        lappend loads $iterm
    }
}
set relays 0
set k 0
foreach iterm $loads {
    set head [odb::dbInst_create $block $buffer_master relay_test_mode_${k}_head]
    $head setLocation $x $y
    $head setPlacementStatus PLACED
    incr x [ord::microns_to_dbu 6]
    set branch [odb::dbNet_create $block relay_test_mode_${k}_net]
    [$head findITerm A] connect $net
    [$head findITerm X] connect $branch
    $iterm disconnect
    $iterm connect $branch
    incr relays [expr {1 + [relay_net $branch sky130_fd_sc_hd__buf_8 400 relay_test_mode_$k]}]
    incr k
}
utl::info FLW 968 "test_mode: [llength $loads] loads, each on a chain of its own from the pin, $relays buffers"
global_connect

