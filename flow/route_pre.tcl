# Before global routing: layers and their adjustment
source $::env(DMAP_FLOW_DIR)/setup.tcl

# Signals on M2 to M7; M8 and M9 carry only the supply
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
# The clock tree on M4 (horizontal) and M5 (vertical), as clock_pre.tcl
# estimated it
set_routing_layers -clock M4-M5
