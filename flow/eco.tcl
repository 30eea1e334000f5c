# ECO on the routed block: repair against sign-off's parasitics, route what changed

# Libraries of both corners
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $lib
    }
}

read_db $::env(ECO_START)
set block [ord::get_db_block]

# Layers and their adjustment as for the flow's global route
source $::env(DMAP_FLOW_DIR)/route_pre.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

set ::clock_tree_built 1
read_sdc $::env(DMAP_SDC)
set_propagated_clock [all_clocks]

# Sign-off's extraction, one file for each corner. The corner names follow
# the flow (slow, fast) and the files follow sign-off (SS, FF).
read_spef -corner slow $::env(ECO_PARASITICS)/SS.spef
read_spef -corner fast $::env(ECO_PARASITICS)/FF.spef

# Timing before
puts "dmap eco: before"
report_worst_slack -max -digits 4
report_worst_slack -min -digits 4
report_tns -digits 4
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Start cells
set start_masters {}
foreach inst [$block getInsts] {
    dict set start_masters [$inst getName] [[$inst getMaster] getName]
}

# Repair with margins in ps. Buffer removal would take start cells away.
global_route -start_incremental

# The SDC holds scan_en and test_mode at 0, and repair_design leaves a
# constant net alone, so they are freed while it runs, as in the clock stage
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]

repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffer_removal -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

# New and resized cells
set changed {}
set resized 0
set added 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_masters $name]} {
        dict set changed $name $inst
        incr added
    } elseif {[dict get $start_masters $name] ne [[$inst getMaster] getName]} {
        dict set changed $name $inst
        incr resized
    }
}
puts "dmap eco: $added cells added, $resized resized"

# Only new and resized cells move. A resized cell that still fits where it
# stands is left there by the legalizer. With nothing changed, the fillers
# stay as they are and the database is written back unchanged.
if {[dict size $changed]} {
    remove_fillers
}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
check_placement -verbose

# Wires of every net on a changed cell are taken up, and global routing
# gives those nets new guides
set rerouted {}
foreach inst [dict values $changed] {
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        dict set rerouted [$net getName] $net
    }
}
# Nets that the router's checker marked are routed again too. Their names
# are given as the checker prints them, without the escapes of the database.
foreach net [$block getNets] {
    if {[string map {\\ {}} [$net getName]] in $::env(ECO_REROUTE_NETS)} {
        dict set rerouted [$net getName] $net
    }
}
foreach net [dict values $rerouted] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "dmap eco: [dict size $rerouted] nets to route again"
global_route -end_incremental

# On a machine shared with other runs, the router waits for free memory.
# Detailed routing of the whole block took 39 GB with 8 threads.
if {[info exists ::env(ECO_ROUTE_FREE_GB)]} {
    while {[lindex [exec grep MemAvailable /proc/meminfo] 1] < $::env(ECO_ROUTE_FREE_GB) * 1048576} {
        puts "dmap eco: waiting for $::env(ECO_ROUTE_FREE_GB) GB of free memory"
        after 60000
    }
}
if {[dict size $rerouted]} {
    detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
}

if {[dict size $changed]} {
    filler_placement $::env(FILL_CELLS)
    global_connect
}
check_placement

write_db $::env(RESULTS_DIR)/6_1_fill.odb

# Timing after, with the repair's estimates on new and changed nets
puts "dmap eco: after"
report_worst_slack -max -digits 4
report_worst_slack -min -digits 4
report_tns -digits 4
