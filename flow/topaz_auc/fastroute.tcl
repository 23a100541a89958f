set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
# M6 is the only horizontal layer over the partitions. It keeps its full track
# count, since any reduction sends the crossing buses down into the channels on
# M2 and M4, whose resistance the repeaters then have to pay for.
set_global_routing_layer_adjustment M6 0.0
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
