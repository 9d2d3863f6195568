# Routing layers and global-route adjustments, shared by the router's hook
# (route.tcl) and, where a configuration sets PRE_GLOBAL_PLACE_TCL to this file,
# by global placement, whose routability mode then judges routes against the
# capacity that the router will have.

# routing layers
# Signals and the tree stay on M2 to M7 (M1 holds the cell pins), M8 and M9
# carry only the supply mesh.
set_routing_layers -signal M2-M7 -clock M4-M7

# layer adjustments
# The router already takes the grid's straps and via stacks out of its
# capacity: with and without the grid it counts 15% fewer tracks on M2,
# 13% on M3, 12% on M4, 29% on M5 and 21% on M6 and M7. An adjustment
# therefore holds back only what it does not see, which is the access to
# the cells' M1 pins. The placed design has a median of 7 signal pins a
# gcell (0.57 um), each reached from M2, where the rails leave 12.4 of 14.7
# tracks, and about half of them go on up to M3, where the via stacks leave
# 13.8 of 15.9. M4 to M7 carry no pins, so nothing is held back there.
set_global_routing_layer_adjustment M2 0.56
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0
set_global_routing_layer_adjustment M5 0
set_global_routing_layer_adjustment M6 0
set_global_routing_layer_adjustment M7 0
