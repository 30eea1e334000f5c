# Before global routing: layers and their adjustment
source $::env(DMAP_FLOW_DIR)/setup.tcl

# Signals on M2 to M7; M8 and M9 carry only the supply
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
# The clock tree on M4 (horizontal) and M5 (vertical), as clock_pre.tcl
# estimated it
set_routing_layers -clock M4-M5

# The tree's root nets carry a double-spacing rule. Where the 72 slot clocks
# of the configuration tables meet on M4, global routing lifted that rule one
# net at a time and routed everything again after each round (run r08), so
# the rule is lifted from every clock net here.
set ndr_nets 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr ndr_nets
    }
}
puts "dmap: double-spacing rule lifted from $ndr_nets nets"
