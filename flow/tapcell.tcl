# Rows and well taps around the SRAMs

# Rows stop at the macro halo. Slivers under 14 um would hold cells without a tap, so they go too.
tapcell -distance 14 -tapcell_master $::env(TAP_CELL_NAME) -halo_width_x 5.0 -halo_width_y 5.0 -row_min_width 14
