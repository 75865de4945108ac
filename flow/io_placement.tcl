# Pin sides: source stream west, bitstream east, scan and test south between the SRAMs

set block [ord::get_db_block]
set die [$block getDieArea]

# Band and south channels from the placed SRAMs
set band_lly [ord::dbu_to_microns [$die yMin]]
set band_ury [ord::dbu_to_microns [$die yMax]]
set die_middle [expr {([$die yMin] + [$die yMax]) / 2}]
set south_row {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[$box yMax] < $die_middle} {
        set band_lly [expr {max($band_lly, [ord::dbu_to_microns [$box yMax]])}]
        lappend south_row [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]]
    } elseif {[$box yMin] > $die_middle} {
        set band_ury [expr {min($band_ury, [ord::dbu_to_microns [$box yMin]])}]
    }
}
set south_row [lsort -real -index 0 $south_row]
if {[llength $south_row] != 5} {
    utl::error FLW 911 "expected five SRAMs in the south row, found [llength $south_row]"
}
set channels {}
for {set i 1} {$i < 5} {incr i} {
    set left [expr {[lindex $south_row [expr {$i - 1}] 1] + 5.0}]
    set right [expr {[lindex $south_row $i 0] - 5.0}]
    lappend channels [format "%.2f-%.2f" $left $right]
}

# Keep the pins 20 um inside the band, clear of the macro halos.
set band [format "%.2f-%.2f" [expr {$band_lly + 20.0}] [expr {$band_ury - 20.0}]]

# Source stream and core clock
set west [list core_clk core_rst_n src_valid src_ready]
for {set bit 0} {$bit < 32} {incr bit} {
    lappend west "src_data\[$bit\]"
}
set_io_pin_constraint -pin_names $west -region left:$band

# Bitstream and transport clock
set east [list transport_clk transport_rst_n bs_valid bs_ready bs_last]
for {set bit 0} {$bit < 32} {incr bit} {
    lappend east "bs_data\[$bit\]"
}
set_io_pin_constraint -pin_names $east -region right:$band

# Scan and test
# Chains 0 to 3 leave through the west channel, 4 to 6 and the controls through the opening in the
# middle of the row, and the transport chain through the east channel, next to its logic.
set_io_pin_constraint -pin_names {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_out[0] scan_out[1] scan_out[2] scan_out[3]} \
    -region bottom:[lindex $channels 0]
set_io_pin_constraint -pin_names {scan_en test_mode scan_in[4] scan_in[5] scan_in[6] scan_out[4] scan_out[5] scan_out[6]} \
    -region bottom:[lindex $channels 1]
set_io_pin_constraint -pin_names {scan_in[7] scan_out[7]} -region bottom:[lindex $channels 3]
