# Global routing layers and capacity

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Metal2 carries the cell pins and the SRAM pins, so it is kept the least crowded. The usual 0.65, 0.5 and 0.15
# left 110 overflows around the SRAM stacks, where only the channels and Metal5 lead out, so all four are eased.
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.25
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1
