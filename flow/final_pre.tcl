# Before the final report
source $::env(DMAP_FLOW_DIR)/setup.tcl

# The final stage deletes every routing obstruction before it writes the
# DEF, but those that the L-shaped die makes outside its outline are the
# system's own and can't be deleted (ODB-1111). They are skipped.
rename odb::dbObstruction_destroy dmap_obstruction_destroy
proc odb::dbObstruction_destroy {obstruction} {
    if {[$obstruction isSystemReserved]} {
        return
    }
    dmap_obstruction_destroy $obstruction
}

# Nets named like an instance
# The clock stage names a buffer and the net that it drives alike. Verilog
# keeps nets and instances in one name space, and a SPEF reader then takes
# the net's nodes (gate_tap_1_4:8) for pins of that buffer, so 1,120 nets
# were read without parasitics (run r17). Such nets get a suffix.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
        if {![$net rename ${name}_net]} {
            error "dmap: net $name can't be renamed ${name}_net"
        }
        incr renamed
    }
}
puts "dmap: $renamed nets named like an instance renamed"
