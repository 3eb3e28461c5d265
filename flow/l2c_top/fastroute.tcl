# Global routing layers of l2c_top

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Reserve less of Metal3 than the bank does. The band carries the links and line buses as long
# horizontal runs, and at the bank's reserve of half its tracks the band's cuts had only 1,770
# usable horizontal tracks for about 2,000 nets.
set_global_routing_layer_adjustment Metal1 0.8
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set_global_routing_layer_adjustment TopMetal1 0.15
