# Capacity held back from signals by layer, from the congestion map. The channel mouths were the
# hot spots until the channels got their soft blockages; the vertical layers then bound, Metal2 most.
set_global_routing_layer_adjustment Metal2 0.4
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
