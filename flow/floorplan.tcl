# SRAM placement: two rows along the north and south core edges, the source buffers in the band between them

set sram_master sky130_sram_1kbyte_1rw1r_32x256_8
set halo 5.0
set band_inset 25.0
set min_channel 30.0
set site_width 0.46

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_llx [ord::dbu_to_microns [$core xMin]]
set core_lly [ord::dbu_to_microns [$core yMin]]
set core_urx [ord::dbu_to_microns [$core xMax]]
set core_ury [ord::dbu_to_microns [$core yMax]]

# Find the macros
# Hierarchy separators differ between kept and flattened modules, so paths are compared with '/' throughout.
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
        dict set srams [string map {. /} [$inst getName]] $inst
    }
}
if {[dict size $srams] != 10} {
    utl::error FLW 901 "expected 10 $sram_master instances, found [dict size $srams]"
}

proc find_sram {srams path} {
    set found [dict filter $srams key "*$path/u_ram"]
    if {[dict size $found] != 1} {
        utl::error FLW 902 "no single SRAM instance matches $path/u_ram"
    }
    return [lindex [dict values $found] 0]
}

set master [[ord::get_db] findMaster $sram_master]
set width [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]

# Channels
# The four macros of a row fill the core width, so the three channels share what is left over.
set channel [expr {floor(($core_urx - $core_llx - 4.0 * $width) / 3.0 / $site_width) * $site_width}]
if {$channel < $min_channel} {
    utl::error FLW 903 "channels of $channel um are narrower than $min_channel um: the core is too small"
}
set band_lly [expr {$core_lly + $height}]
set band_ury [expr {$core_ury - $height}]
set north_y [expr {$core_ury - $height}]
set south_y $core_lly

# In R0 port 0's data pins lie on the south edge and its address pins on the west edge.
# North-row macros keep data to the south, south-row macros are flipped to face north,
# and each macro turns its address edge toward a channel rather than the die edge.
set arrangement {
    u_nbr_store/u_cs    0 north MY
    u_nbr_store/u_rb0   1 north MY
    u_nbr_store/u_rb1   2 north R0
    u_level_buf/u_ls0   3 north R0
    u_nbr_store/u_rb4   0 south R180
    u_nbr_store/u_rb2   1 south R180
    u_nbr_store/u_rb3   2 south MX
    u_level_buf/u_ls1   3 south MX
}

foreach {path column row orient} $arrangement {
    set inst [find_sram $srams $path]
    set x [expr {$core_llx + $column * ($width + $channel)}]
    set y [expr {$row eq "north" ? $north_y : $south_y}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
}

# Source buffers
# Both long edges open onto the band, and port 0's address edge faces inward.
set band_y [expr {$band_lly + floor(($band_ury - $band_lly - $height) / 2.0 / 0.005) * 0.005}]
set west_x [expr {$core_llx + ceil($band_inset / $site_width) * $site_width}]
set east_x [expr {$core_urx - ceil($band_inset / $site_width) * $site_width - $width}]
set east_x [expr {$core_llx + floor(($east_x - $core_llx) / $site_width) * $site_width}]
place_macro -macro_name [[find_sram $srams u_src_buf/u_sb0] getName] -location [list $west_x $band_y] -orientation MY -exact
place_macro -macro_name [[find_sram $srams u_src_buf/u_sb1] getName] -location [list $east_x $band_y] -orientation R0 -exact

# Channel mouths
# The placer fills the channels up to the band, and global routing then overflows where they open
# onto it. A soft blockage keeps the last 30 um of each channel free for the wires, while the address
# pins further in keep their registers next to them.
set mouth 30.0
for {set column 0} {$column < 3} {incr column} {
    set left [expr {$core_llx + $column * ($width + $channel) + $width}]
    set right [expr {$left + $channel}]
    create_blockage -region [list $left $north_y $right [expr {$north_y + $mouth}]] -soft
    create_blockage -region [list $left [expr {$band_lly - $mouth}] $right $band_lly] -soft
}

# Halos
set halo_dbu [ord::microns_to_dbu $halo]
dict for {path inst} $srams {
    $inst setPlacementStatus FIRM
    odb::dbBox_create $inst $halo_dbu $halo_dbu $halo_dbu $halo_dbu
}

utl::info FLW 904 [format "SRAM rows placed: channels %.2f um, band %.2f to %.2f um" $channel $band_lly $band_ury]
