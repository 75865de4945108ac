source [file join [file dirname [info script]] dead_buffers.tcl]

# Routing capacity by layer
# met1 holds the rails and most cell pins, and met2 the pin escapes, so they keep fewer tracks for
# global routes. With 0.6, 0.45, 0.2 and 0.15 global routing of the R07 tree database still had
# overflow after three rounds of 30 extra iterations (run R08). On the 25% outline, 0.45, 0.35 and 0.1
# left 5,375 gcell-layers over, flat from the fifteenth pass (R13b); 0.40, 0.30 and 0.05 on the same
# database left 1,162 at 47% of the tracks (R13c). The placer read the floorplan's flat setting, which is
# left alone so that it does not inflate the cells.
set_global_routing_layer_adjustment met1 0.40
set_global_routing_layer_adjustment met2 0.30
set_global_routing_layer_adjustment met3 0.05
set_global_routing_layer_adjustment met4 0.05
set_global_routing_layer_adjustment met5 0.05

source [file join [file dirname [info script]] cell_padding.tcl]
