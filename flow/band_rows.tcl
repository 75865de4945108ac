# Rows kept free of cells during global placement in the band's north middle
# Global routing of the column floorplan cleared that area's last overflow only by detours of several
# millimetres on 237 nets (run R31, review row R48); its cells covered 53% of it against 47% in the
# rest of the band. A hard placement blockage on one row in four over x 1,000 to 1,750 um, y 1,500 um
# up, makes the global placer spread that area's cells over the other rows (flow/place_gp.tcl adds
# them). They are taken out again before detailed placement (flow/place_resize.tcl), since the tap
# cells stand in those rows. On R31's placement, placed so (with the blockages also in the skip-io
# placement), global routing left 6 gcell-layers over after 20 extra passes against 805 without them
# (trial hot1, run R32).
namespace eval band_rows {
    variable block [ord::get_db_block]
    # x from, x to, y from (um), and one row in how many
    variable settings {1000 1750 1500 4}

    proc area {} {
        variable settings
        lassign $settings x0 x1 y0 every
        return [list [ord::microns_to_dbu $x0] [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y0] $every]
    }

    # Each blockage of this script spans exactly the area's width and one row
    proc ours {blockage} {
        variable block
        lassign [area] x0 x1
        set box [$blockage getBBox]
        set height [[[lindex [$block getRows] 0] getSite] getHeight]
        return [expr {![$blockage isSoft] && [$box xMin] == $x0 && [$box xMax] == $x1
            && [$box yMax] - [$box yMin] == $height}]
    }

    proc add {} {
        variable block
        lassign [area] x0 x1 y0 every
        set ys {}
        foreach row [$block getRows] {
            set y [lindex [$row getOrigin] 1]
            if {$y >= $y0} {
                lappend ys $y
            }
        }
        set ys [lsort -integer -unique $ys]
        set height [[[lindex [$block getRows] 0] getSite] getHeight]
        set count 0
        for {set i 0} {$i < [llength $ys]} {incr i $every} {
            set y [lindex $ys $i]
            odb::dbBlockage_create $block $x0 $y $x1 [expr {$y + $height}]
            incr count
        }
        utl::info FLW 951 "band rows: $count rows blocked for global placement, one in $every"
    }

    proc release {} {
        variable block
        set count 0
        foreach blockage [$block getBlockages] {
            if {[ours $blockage]} {
                odb::dbBlockage_destroy $blockage
                incr count
            }
        }
        utl::info FLW 952 "band rows: $count row blockages taken out before detailed placement"
    }
}

