source $::env(DMAP_FLOW_DIR)/setup.tcl

# Notch: closed to every layer. The die is already an L, but the router's
# grid spans the bounding box.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set side [outline_side]
set half [expr {$side / 2}]
foreach name {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    odb::dbObstruction_create $block [$tech findLayer $name] $half $half $side $side
}

source $::env(DMAP_FLOW_DIR)/pins.tcl
