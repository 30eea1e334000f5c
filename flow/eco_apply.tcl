# Master swaps listed by an ECO session, made on a fresh copy of its start

source $::env(DMAP_FLOW_DIR)/eco_geometry.tcl
read_db $::env(ECO_START)
set block [ord::get_db_block]
set db [ord::get_db]

proc wire_key {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return none
    }
    return [list [$wire length] [$wire count]]
}
set start_wires {}
foreach net [$block getNets] {
    dict set start_wires [$net getName] [wire_key $net]
}

# Swaps, each to a master of the same routing geometry
set list [open $::env(ECO_RESULT).swaps]
set swaps [split [string trim [read $list]] \n]
close $list
set refused {}
set swapped 0
foreach line $swaps {
    if {$line eq ""} continue
    lassign $line name master_name
    set inst [$block findInst $name]
    set master [$db findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} {
        error "dmap eco: no cell $name or no master $master_name"
    }
    if {[routing_geometry [$inst getMaster]] ne [routing_geometry $master]} {
        lappend refused "$name ([[$inst getMaster] getName] to $master_name)"
        continue
    }
    $inst swapMaster $master
    incr swapped
}
refuse_other_geometry $refused "a swap would change the geometry of start cells"

# Every wire as it was
set rewired {}
dict for {name key} $start_wires {
    set net [$block findNet $name]
    if {$net eq "NULL" || [wire_key $net] ne $key} {
        lappend rewired $name
    }
}
puts "dmap eco: $swapped masters swapped, [llength $rewired] nets with changed wires"
if {[llength $rewired]} {
    error "dmap eco: the swaps changed wires: [lrange $rewired 0 9]"
}

write_eco_result 0 $swapped
