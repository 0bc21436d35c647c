set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# layer capacity
# The message banks north and south of the datapath face it with their pins, so the vertical
# layers are the scarce ones. Metal2 gives global routing 60% of its tracks and keeps the rest for
# pin access.
set_global_routing_layer_adjustment Metal2 0.4
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
