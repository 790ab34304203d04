# Routing layers and global-route adjustments

# Route signals on Metal2 to Metal5
# Metal1 carries the cell pins and rails only, and TopMetal1 the grid.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Reserve Metal2 and Metal3 for pin access
# Crowding Metal2 slows detailed routing in this kit; these reserves took
# it under half the time of a flat 0.2 on a design of this size.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
