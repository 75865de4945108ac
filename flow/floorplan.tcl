# SRAM placement: two rows of five along the north and south core edges, the band between them left to the logic

set sram_master sky130_sram_1kbyte_1rw1r_32x256_8
set halo 5.0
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
# The five macros of a row fill the core width, so the four channels share what is left over. The
# source buffers sat in the band until run R21, where 46% of the global-routing overflow lay over the
# SRAMs and source buffer 0 alone took a tenth of it: the band's wires had to cross them.
set columns 5
set channel [expr {floor(($core_urx - $core_llx - $columns * $width) / ($columns - 1) / $site_width) * $site_width}]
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
# The source buffers stand at the west end, next to src_in and the source pins, and the
# level buffers at the east end, next to CAVLC and the bitstream pins.
set arrangement {
    u_src_buf/u_sb0     0 north MY
    u_nbr_store/u_cs    1 north MY
    u_nbr_store/u_rb0   2 north MY
    u_nbr_store/u_rb1   3 north R0
    u_level_buf/u_ls0   4 north R0
    u_src_buf/u_sb1     0 south R180
    u_nbr_store/u_rb4   1 south R180
    u_nbr_store/u_rb2   2 south R180
    u_nbr_store/u_rb3   3 south MX
    u_level_buf/u_ls1   4 south MX
}

foreach {path column row orient} $arrangement {
    set inst [find_sram $srams $path]
    set x [expr {$core_llx + $column * ($width + $channel)}]
    set y [expr {$row eq "north" ? $north_y : $south_y}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
}

# Channel mouths
# The placer fills the channels up to the band, and global routing then overflows where they open
# onto it. A soft blockage keeps the last 30 um of each channel free for the wires, while the address
# pins further in keep their registers next to them.
set mouth 30.0
for {set column 0} {$column < $columns - 1} {incr column} {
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
