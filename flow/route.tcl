set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# layer capacity
# Metal2 and Metal3 hold most of the pin access, so they keep the most room for the detailed
# router. Metal4 and Metal5 carry the long buses, and over the macros only Metal5 is free.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
