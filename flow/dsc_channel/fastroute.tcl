# -----------------------------------------------------------------------------
# fastroute.tcl  Channel partition global routing layers
# -----------------------------------------------------------------------------

set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4 0.20
set_global_routing_layer_adjustment M5 0.20

set_routing_layers -signal M2-M5
set_routing_layers -clock  M4-M5
