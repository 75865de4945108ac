# Rows of the band's north middle kept free for this global placement (flow/band_rows.tcl)
source [file join [file dirname [info script]] band_rows.tcl]
band_rows::add

# Buffer trees on the widest nets ahead of timing-driven global placement
# The placer's timing passes resize virtually and re-estimate every net on each resized cell, which
# stalls on scan_en and the clocks at this size. The trees are kept through the placer's buffer
# removal, and flow/place_resize.tcl frees them for repair.
set ::prebuffer_clocks 1
source [file join [file dirname [info script]] prebuffer.tcl]
# The nets on both sides of each tree buffer are marked, not the buffers, so that the placer's own
# buffering leaves these nets alone instead of stopping on a buffer it may not touch.
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match prebuf_* [$inst getName]]} {
        foreach pin {A X} {
            [[$inst findITerm $pin] getNet] setDoNotTouch 1
        }
    }
}

# Port buffers, fixed beside their pins through this placement (flow/port_buffers.tcl). The flow's own
# port buffering comes after this script and lets the placer move them, so it is off (DONT_BUFFER_PORTS
# in flow/config.mk), and the same command runs here, after the same dont-use list and the marks above.
# Left to choose, it took the smallest buffer, a clkdlybuf4s15_1 (a delay cell); a buf_4 drives the
# wire from the pin to the logic instead.
set_dont_use $::env(DONT_USE_CELLS)
buffer_ports -buffer_cell sky130_fd_sc_hd__buf_4
source [file join [file dirname [info script]] port_buffers.tcl]
# The command leaves scan_en alone, whose net feeds the placement trees above and is marked, and the
# resizer then put its first buffer 922 um from the pin (trial of this change). test_mode gets a
# buffer beside its pin for each load before the tree stage (flow/pre_cts.tcl).
# The clock ports keep their nets for the tree (flow/post_cts.tcl puts a clock buffer at each pin).
foreach bterm [port_buffers::signal_ports] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || [$bterm getName] eq "test_mode" || $net eq "NULL"
            || [prebuffer::is_clock_net $net] || [$net getSigType] eq "CLOCK"} {
        continue
    }
    set clock_tree 0
    foreach iterm [$net getITerms] {
        if {[string match prebuf_clock_* [[$iterm getInst] getName]]} {
            set clock_tree 1
        }
    }
    if {!$clock_tree} {
        port_buffers::insert [$bterm getName] sky130_fd_sc_hd__buf_4 port_[$bterm getName]
    }
}
port_buffers::hold_at_pins FIRM
