# Hand-off views of the routed dmap: Liberty timing model at one corner a
# session, and the LEF abstract with the slow one.
# VIEW_DB=6_final.odb VIEW_CORNER=slow VIEW_PARASITICS=dir VIEW_DIR=views openroad -exit flow/views.tcl

set root [file dirname [file dirname [file normalize [info script]]]]
set corner $::env(VIEW_CORNER)
switch -- $corner {
    slow { set lib_corner SS }
    typical { set lib_corner TT }
    fast { set lib_corner FF }
    default { error "VIEW_CORNER is \"$corner\", not slow, typical or fast" }
}

# Liberty of the corner
source $root/scripts/corner_liberty.tcl
read_corner_liberty $lib_corner

# Routed design
read_db $::env(VIEW_DB)
read_sdc $root/constraints/dmap_views.sdc
# Parasitics that sign-off extracted for the corner
set spef $::env(VIEW_PARASITICS)/$lib_corner.spef
if {![file exists $spef]} {
    error "no parasitics at $spef"
}
read_spef $spef
set_propagated_clock [all_clocks]

# Views
file mkdir $::env(VIEW_DIR)
write_timing_model -library_name dmap_$corner $::env(VIEW_DIR)/dmap_$corner.lib
if {$corner eq "slow"} {
    set lef_file $::env(VIEW_DIR)/dmap.lef
    write_abstract_lef -bloat_occupied_layers $lef_file

    # The abstract blocks the whole bounding box on every layer, notch
    # included, but the notch belongs to the decoder's input buffer. Each
    # blockage becomes the L: the south half, and the west half of the north.
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set side [expr {double([[[ord::get_db_block] getDieArea] xMax]) / $dbu}]
    set half [expr {$side / 2}]
    set channel [open $lef_file]
    set lines [split [read $channel] \n]
    close $channel
    set shaped {}
    set in_obs 0
    set replaced 0
    foreach line $lines {
        if {[regexp {^\s*OBS\s*$} $line]} {
            set in_obs 1
        } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
            set in_obs 0
        }
        if {$in_obs && [regexp {^(\s*)RECT\s+\S+\s+\S+\s+\S+\s+\S+\s*;} $line -> indent]} {
            lappend shaped "${indent}RECT 0 0 $side $half ;"
            lappend shaped "${indent}RECT 0 $half $half $side ;"
            incr replaced
            continue
        }
        lappend shaped $line
    }
    if {!$replaced} {
        error "no blockage found in $lef_file"
    }
    set channel [open $lef_file w]
    puts -nonewline $channel [join $shaped \n]
    close $channel
    puts "dmap: $replaced blockages of the abstract shaped as the L"
}
