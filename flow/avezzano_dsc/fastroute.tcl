# -----------------------------------------------------------------------------
# fastroute.tcl  Top level global routing layers
# -----------------------------------------------------------------------------

set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4 0.20
set_global_routing_layer_adjustment M5 0.20
set_global_routing_layer_adjustment M6 0.15
set_global_routing_layer_adjustment M7 0.15

set_routing_layers -signal M2-M7
set_routing_layers -clock  M4-M7
