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
