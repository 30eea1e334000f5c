# Routing geometry of a master: size, pin shapes and obstructions on routing
# and cut layers. LVT and SLVT masters differ only in their implant layers.
set geometry_cache {}
proc routing_geometry {master} {
    global geometry_cache
    set name [$master getName]
    if {[dict exists $geometry_cache $name]} {
        return [dict get $geometry_cache $name]
    }
    set pins {}
    foreach mterm [$master getMTerms] {
        set shapes {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        lappend pins [list [$mterm getName] [lsort $shapes]]
    }
    set obstructions {}
    foreach box [$master getObstructions] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getType] in {ROUTING CUT}} {
            lappend obstructions [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set key [list [$master getWidth] [$master getHeight] [lsort -index 0 $pins] [lsort $obstructions]]
    dict set geometry_cache $name $key
    return $key
}

# Stop where a master of other routing geometry was chosen
proc refuse_other_geometry {refused message} {
    if {![llength $refused]} return
    puts "dmap eco: [llength $refused] masters of other routing geometry:"
    puts [join $refused \n]
    error "dmap eco: $message"
}

# The ECO's database, and its count of changes for make
proc write_eco_result {added swapped} {
    write_db $::env(ECO_RESULT)
    set changes [open $::env(ECO_RESULT).changes w]
    puts $changes "added $added"
    puts $changes "swapped $swapped"
    close $changes
}
