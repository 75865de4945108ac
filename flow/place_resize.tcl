# Buffer trees on the widest nets ahead of repair_design
# repair_design re-estimates every net on a cell that it resizes, so each flop resized beside scan_en
# (30,000 loads) or core_clk (20,700) costs seconds. The clocks get trees here too, named prebuf_clock_*,
# and flow/pre_cts.tcl takes them out again before the tree builder runs. Until then clocks are ideal.
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match prebuf_* [$inst getName]]} {
        foreach pin {A X} {
            [[$inst findITerm $pin] getNet] setDoNotTouch 0
        }
    }
}
set ::prebuffer_clocks 1
source [file join [file dirname [info script]] prebuffer.tcl]

# The rows blocked for global placement are given back before detailed placement (flow/band_rows.tcl)
source [file join [file dirname [info script]] band_rows.tcl]
band_rows::release

# The port buffers, fixed beside their pins for global placement, are legalized with the other cells
# (flow/port_buffers.tcl).
source [file join [file dirname [info script]] port_buffers.tcl]
port_buffers::release
