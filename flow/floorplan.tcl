# SRAM placement: two rows of five along the north and south core edges, the band between them left to the logic

set sram_master sky130_sram_1kbyte_1rw1r_32x256_8
set halo 5.0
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

# Channels and the opening
# With five macros a row spread evenly over the core width (runs R23b and R25), the placer filled the
# four 183 um channels of each row with datapath cells, and the nets between neighbouring channels
# crossed the macros, whose met1 to met4 are blocked: 61% of R25's global-routing overflow lay over
# the SRAMs. The macros of a row now stand 40 um apart, and what is left of the core width opens the
# middle of the row to the band, where the logic that reaches it is not cut off by macros.
set columns 5
set channel 40.0
set source_corridor 30.0
set level_corridor 20.0
set opening_after 1
set opening [expr {floor(($core_urx - $core_llx - $columns * $width - ($columns - 2) * $channel - $level_corridor) / $site_width) * $site_width}]
if {$opening < $channel} {
    utl::error FLW 903 "the opening of $opening um is narrower than a channel: the core is too small"
}
set band_lly [expr {$core_lly + $height}]
set band_ury [expr {$core_ury - $height}]
set north_y [expr {$core_ury - $height}]
set south_y $core_lly
set column_x {}
set x $core_llx
for {set column 0} {$column < $columns} {incr column} {
    lappend column_x $x
    set x [expr {$x + $width + ($column == $opening_after ? $opening : $channel)}]
}

# In R0 port 0's data pins lie on the south edge and its address pins on the west edge.
# North-row macros keep data to the south, south-row macros are flipped to face north,
# and each macro turns its address edge toward a channel or the opening rather than the die edge.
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
    set x [lindex $column_x $column]
    set y [expr {$row eq "north" ? $north_y : $south_y}]
    if {[string match u_src_buf/* $path]} {
        set y [expr {$row eq "north" ? $y - $source_corridor : $y + $source_corridor}]
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
}

# Source buffer corridors
# Port 1 of a source buffer has its read data, clock and part of its address on the outer long edge.
# Flush with the core edge, those 42 nets could only cross the macro, and on R25's floorplan with the
# opening they were 94% of the overflow left. Each source buffer now stands 30 um in from the core
# edge, and a soft blockage keeps that strip for the nets to the channel beside it.
set left [lindex $column_x 0]
set right [expr {$left + $width + $channel}]
create_blockage -region [list $left [expr {$core_ury - $source_corridor}] $right $core_ury] -soft
create_blockage -region [list $left $core_lly $right [expr {$core_lly + $source_corridor}]] -soft

# Level buffer corridors
# Port 1 of a level buffer has three address pins and its chip select on the east edge (R0 and MX).
# Flush with the core's east edge, their nets had only the 5 um between core and die, and global
# routing put them over the macro, where no track is free: with the band's overflow gone, all that was
# left lay there (run R29, all 23 gcell-layers). The level buffers now stand 20 um in from the east
# edge, which the opening gives up, and a soft blockage keeps the strip for those nets. Global routing
# of the tree database then ended without overflow (R29).
set left [expr {[lindex $column_x [expr {$columns - 1}]] + $width}]
create_blockage -region [list $left $north_y $core_urx $core_ury] -soft
create_blockage -region [list $left $core_lly $core_urx $band_lly] -soft

# Channels
# In R25's trial with 40 um channels the placer still filled their far ends, and the nets between
# those cells and the opening crossed the macros: two thirds of the overflow over the SRAMs came from
# nets with a cell in a channel. Global placement keeps out of the channels now, so they carry wires,
# and the macros' address and capture registers stand at the channel mouths in the band. The
# blockages are soft, because a hard one left repair buffers on long wires with no legal site in
# reach (33 cells in R25's first trial of it).
for {set column 0} {$column < $columns - 1} {incr column} {
    if {$column == $opening_after} {
        continue
    }
    set left [expr {[lindex $column_x $column] + $width}]
    set right [expr {$left + $channel}]
    create_blockage -region [list $left $north_y $right $core_ury] -soft
    create_blockage -region [list $left $core_lly $right $band_lly] -soft
}

# Deep halves of the openings
# With the cells spread evenly over the free core, the openings filled up, and their nets to the band
# turned at the walls' corners, where global routing overflowed (run R27, variant f1). Soft blockages
# over the half of each opening farthest from the band keep those cells nearer the band.
set depth [expr {$height / 2.0}]
set left [expr {[lindex $column_x $opening_after] + $width}]
set right [lindex $column_x [expr {$opening_after + 1}]]
create_blockage -region [list $left $core_lly $right [expr {$core_lly + $depth}]] -soft
create_blockage -region [list $left [expr {$core_ury - $depth}] $right $core_ury] -soft

# Halos
set halo_dbu [ord::microns_to_dbu $halo]
dict for {path inst} $srams {
    $inst setPlacementStatus FIRM
    odb::dbBox_create $inst $halo_dbu $halo_dbu $halo_dbu $halo_dbu
}

utl::info FLW 904 [format "SRAM rows placed: channels %.2f um, opening %.2f um, band %.2f to %.2f um" $channel $opening $band_lly $band_ury]
