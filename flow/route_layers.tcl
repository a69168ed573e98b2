# Global routing layers and capacities
# M2 and M3 carry most of the pin access under the dense cell rows, so the router is told to
# leave room there, which keeps detailed routing short. Signals stay off M8 and M9.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.55
set_global_routing_layer_adjustment M3 0.40
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5-M7 0.15
