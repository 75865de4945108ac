# Pictures of a placed or routed database: power grid, placement, placement density and wires
#
# Usage: openroad -exit flow/picture.tcl, with ODB and PICTURE_DIR in the environment

read_db $::env(ODB)

save_image -width 1600 -display_option {Nets/Power true} -display_option {Nets/Ground true} \
    $::env(PICTURE_DIR)/grid.png

save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {{Shape Types/Routing/*} false} \
    $::env(PICTURE_DIR)/placement.png

gui::set_heatmap Placement ShowLegend 1
gui::set_heatmap Placement rebuild
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {{Shape Types/Routing/*} false} -display_option {{Heat Maps/Placement Density} true} \
    $::env(PICTURE_DIR)/density.png

# The routed layout, signal wires on, when the database is routed
if {[info exists ::env(PICTURE_ROUTED)] && $::env(PICTURE_ROUTED)} {
    save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
        $::env(PICTURE_DIR)/layout.png
}

