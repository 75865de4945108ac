# Routing capacity by layer
# met1 holds the rails and most cell pins, and met2 the pin escapes, so they keep fewer tracks for
# global routes. With 0.6, 0.45, 0.2 and 0.15 global routing of the R07 tree database still had
# overflow after three rounds of 30 extra iterations (run R08), so the upper layers give up only 10%. The
# placer read the floorplan's flat setting, which is left alone so that it does not inflate the cells.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
set_global_routing_layer_adjustment met5 0.1

source [file join [file dirname [info script]] cell_padding.tcl]
