source [file join [file dirname [info script]] dead_buffers.tcl]

# Routing capacity by layer
# met1 holds the rails and most cell pins, and met2 the pin escapes, so they keep fewer tracks for
# global routes. With 0.6, 0.45, 0.2 and 0.15 global routing of the R07 tree database still had
# overflow after three rounds of 30 extra iterations (run R08). On the 25% outline, 0.45, 0.35 and 0.1
# left 5,375 gcell-layers over, flat from the fifteenth pass (R13b); 0.40, 0.30 and 0.05 on the same
# database left 1,162 at 47% of the tracks (R13c). The placer read the floorplan's flat setting, which is
# left alone so that it does not inflate the cells.
# met3 keeps all its tracks, since no cell pin sits on it. R13g, with the clock layers below, still had
# three gcell-layers over on met2, in the gcell row across the top edge of one SRAM where three nets
# reach its met4 pins; with met3 at 0 the routes took other ways and none was over (R13h). That these
# three go away with met3 rather than through a fix at the SRAM edge is how R13h came out, not a proof.
# On the revised RTL at the 46% outline, 0.40 and 0.30 left 930 gcell-layers over on the tree database,
# one track over in each of the gcells where the band's datapath meets the openings' cells, and met1 at
# 0.35 left 370 (R28). On the same database (run R29), 0.35 and 0.25 still left 430 after 20 passes,
# most of them in the band, and 0.25 and 0.20 left 23, all at the level buffers' east edge, which the
# floorplan now keeps free. These values hold back a quarter of met1 and a fifth of met2 for the pins
# and the rails; the detailed router, which needs that reserve, is their test (R29).
set_global_routing_layer_adjustment met1 0.25
set_global_routing_layer_adjustment met2 0.20
set_global_routing_layer_adjustment met3 0.0
set_global_routing_layer_adjustment met4 0.05
set_global_routing_layer_adjustment met5 0.05

# Clock-net layers
# The platform keeps clock nets on met3 to met5. Where the leaf nets of the densest register groups meet,
# that left the plane with free tracks on met1 and met2 that the clock nets could not take: the router's
# two-dimensional pass ended with two congested gcells but its layer assignment with 201 gcell-layers
# over, on met3 to met5 only (R13f). With met1 to met5 open to the clock nets as to every other net, no
# layer above met2 was over (R13g). The leaf nets are short, so their wires on met1 and met2 cost little.
set_routing_layers -clock met1-met5

source [file join [file dirname [info script]] cell_padding.tcl]
