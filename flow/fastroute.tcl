# Global routing keeps a fifth of each layer's tracks back for detailed routing, in place of the
# platform's quarter. Usage is about 15%, and the quarter left single gcell edges at the
# macros' corners one track short.
# A variant may set its own share in FDE_ROUTE_ADJUSTMENT.
set adjustment 0.2
if {[info exists ::env(FDE_ROUTE_ADJUSTMENT)]} { set adjustment $::env(FDE_ROUTE_ADJUSTMENT) }
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $adjustment
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
