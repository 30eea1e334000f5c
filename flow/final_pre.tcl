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
