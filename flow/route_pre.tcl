# Before global routing: layers and their adjustment
source $::env(DMAP_FLOW_DIR)/setup.tcl

# Signals on M2 to M7; M8 and M9 carry only the supply
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
# The clock tree on M4 (horizontal) and M5 (vertical), as clock_pre.tcl
# estimated it
set_routing_layers -clock M4-M5

# A hundred gcells, at the configuration tables' slot clocks, stayed one track
# over after 30 rounds (run r08), and the rounds no longer reduced them. Global
# routing now stops after ten and leaves that overflow to detailed routing.
set ::env(GLOBAL_ROUTE_ARGS) "-congestion_iterations 10 -congestion_report_iter_step 5 -allow_congestion -verbose"
