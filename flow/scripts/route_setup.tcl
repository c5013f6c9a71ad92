# Rhodesite-VCE global route set-up

# Keep signals and clocks on Metal2 to Metal5
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Reserve part of each layer for the detailed router
# Metal2 carries the cell pin access, so crowding it slows detailed routing most.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
# Metal5 keeps a smaller reserve, because the channel mouths carry the store buses west on it; with
# 0.15 one routing cell at the mouth of C2 was one track short.
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.10
