# Floorplan
export PRE_FLOORPLAN_TCL = $(DMAP_FLOW_DIR)/die_size.tcl
export FOOTPRINT_TCL = $(DMAP_FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(DMAP_FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(DMAP_FLOW_DIR)/place_macros.tcl
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 2.16
export PDN_TCL = $(DMAP_FLOW_DIR)/pdn.tcl

# The L is sized from the cell area after the scan swap, at 50% rather than
# the target of 52%, so that port buffers and placement repair (two points on
# a trial run) still leave the placed design under 52%
export DIE_UTILIZATION = 50
export DIE_SIDE_LIMIT = 267.84

# Placement
export PLACE_DENSITY = 0.50
export POST_GLOBAL_PLACE_TCL = $(DMAP_FLOW_DIR)/place.tcl

# Clock tree: repair runs after the SDC is read again against the tree
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(DMAP_FLOW_DIR)/clock.tcl

# Routing layers: M8 and M9 carry only the supply
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Repair
export HOLD_SLACK_MARGIN = 15
export SKIP_REPORT_METRICS = 1
