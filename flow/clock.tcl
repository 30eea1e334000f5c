source $::env(DMAP_FLOW_DIR)/setup.tcl

# Port budgets count from the mean clock arrival once the tree is built, so
# the SDC is read again now. SDC_FILE is no longer set at this stage.
set ::clock_tree_built 1
read_sdc $::env(DMAP_SDC)

# Repair against the propagated clocks, then legalise what repair moved
repair_timing_helper
detailed_placement
