# Routing layers: signals M2 to M7, clocks M4 to M6 with M5 as their RC layer

set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7
set_routing_layers -clock M4-M6
