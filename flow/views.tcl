# Hand-off views of the routed dmap: Liberty timing model and its early twin
# at one corner a session, and the LEF abstract with the slow one.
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

# Output arrivals
# The model's clock-to-output table evaluates the port's driver alone, so
# the block's own wire to the pin drops out, while the pin's capacitance
# holds that net and loads it again at the top. Hold at the top would also
# use the late path. Each output is therefore timed here at the integration
# SDC's load of 5 fF, with an output delay of 0 on its own clock, and the
# tables are shifted below to the late arrival, the worse of rise and fall.
# An early twin, which the top reads with read_liberty -min, is shifted to
# the early arrival. The load is set before anything is timed, because
# OpenSTA keeps the reduced output net of the first update when the load
# changes later.
set top_load 5.0
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[7]}]
set output_clocks [dict create]
foreach port [all_outputs] {
    set name [get_full_name $port]
    dict set output_clocks $name [expr {$port in $apb_outputs ? "apb_clk" : "core_clk"}]
    set_output_delay 0 -clock [dict get $output_clocks $name] $port
}
set_load $top_load [all_outputs]
set arrivals [dict create]
dict for {name clock} $output_clocks {
    set period [get_property [get_clocks $clock] period]
    set late [get_property [get_ports $name] slack_max]
    set early [get_property [get_ports $name] slack_min]
    if {![string is double -strict $late] || ![string is double -strict $early]} {
        error "output $name has no arrival"
    }
    dict set arrivals $name [list [expr {$period - $late}] $early]
}

# Views
file mkdir $::env(VIEW_DIR)
set lib_file $::env(VIEW_DIR)/dmap_$corner.lib
write_timing_model -library_name dmap_$corner $lib_file

# Each output's clock in the model must be the one it was timed on
set channel [open $lib_file]
set model [read $channel]
close $channel
set related [dict create]
foreach {match name clock} [regexp -all -inline {pin\("([^"]+)"\) \{\s*direction : output;[^\}]*?related_pin : "([^"]+)"} $model] {
    dict set related $name $clock
}
dict for {name clock} $output_clocks {
    if {![dict exists $related $name] || [dict get $related $name] ne $clock} {
        error "output $name is clocked by [expr {[dict exists $related $name] ? [dict get $related $name] : "nothing"}] in the model, not $clock"
    }
}

# Table values of each output at the load, by linear interpolation
regexp {index_1\("([^"]+)"\)} $model -> axis
set loads [split [string map {" " ""} $axis] ,]
proc at_load {values loads load} {
    for {set index 1} {$index < [llength $loads] - 1 && [lindex $loads $index] < $load} {incr index} {}
    set x0 [lindex $loads [expr {$index - 1}]]
    set x1 [lindex $loads $index]
    set y0 [lindex $values [expr {$index - 1}]]
    set y1 [lindex $values $index]
    return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}
set tables [dict create]
set pin ""
set table ""
foreach line [split $model \n] {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
        set table ""
    } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> table]} {
    } elseif {[regexp {^\s*values\("([^"]+)"\)} $line -> values] && $table in {cell_rise cell_fall}
            && [dict exists $related $pin]} {
        dict set tables $pin $table [split [string map {" " ""} $values] ,]
    }
}

set shifts [dict create]
dict for {name arrival} $arrivals {
    lassign $arrival late early
    set rise [at_load [dict get $tables $name cell_rise] $loads $top_load]
    set fall [at_load [dict get $tables $name cell_fall] $loads $top_load]
    dict set shifts $name late [expr {$late - max($rise, $fall)}]
    dict set shifts $name early [expr {$early - min($rise, $fall)}]
}

foreach side {late early} {
    set pin ""
    set table ""
    set lines {}
    foreach line [split $model \n] {
        if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
            set table ""
        } elseif {[regexp {^(\s*)capacitance : } $line -> indent] && [dict exists $shifts $pin]} {
            # The tables hold the block's own net, so the pin adds no load
            set line "${indent}capacitance : 0.0000;"
        } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> table]} {
        } elseif {[regexp {^(\s*)values\(} $line -> indent] && $table in {cell_rise cell_fall}
                && [dict exists $shifts $pin]} {
            set shifted {}
            foreach value [dict get $tables $pin $table] {
                lappend shifted [format %.5f [expr {$value + [dict get $shifts $pin $side]}]]
            }
            set line "${indent}values(\"[join $shifted ,]\");"
        }
        lappend lines $line
    }
    set text [join $lines \n]
    if {$side eq "early"} {
        regsub {library \(dmap_\w+\)} $text "library (dmap_${corner}_early)" text
        set file $::env(VIEW_DIR)/dmap_${corner}_early.lib
    } else {
        set file $lib_file
    }
    set channel [open $file w]
    puts -nonewline $channel $text
    close $channel
}
set late_shifts {}
set early_shifts {}
dict for {name shift} $shifts {
    lappend late_shifts [dict get $shift late]
    lappend early_shifts [dict get $shift early]
}
puts [format "dmap: %d output tables shifted at %.1f fF, late %+.1f to %+.1f ps, early %+.1f to %+.1f ps" \
    [dict size $shifts] $top_load [tcl::mathfunc::min {*}$late_shifts] [tcl::mathfunc::max {*}$late_shifts] \
    [tcl::mathfunc::min {*}$early_shifts] [tcl::mathfunc::max {*}$early_shifts]]

if {$corner eq "slow"} {
    set lef_file $::env(VIEW_DIR)/dmap.lef
    write_abstract_lef -bloat_occupied_layers $lef_file

    # The abstract blocks the whole bounding box on every layer, notch
    # included, but the notch belongs to the decoder's input buffer. Each
    # blockage becomes the L: the south half, and the west half of the north.
    # The supply pins keep their M8 and M9 straps only, since the top
    # connects there and the rail and strap ends on the outline are no
    # place to connect to.
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set side [expr {double([[[ord::get_db_block] getDieArea] xMax]) / $dbu}]
    set half [expr {$side / 2}]
    set channel [open $lef_file]
    set lines [split [read $channel] \n]
    close $channel
    set shaped {}
    set in_obs 0
    set replaced 0
    set supply ""
    set layer ""
    set kept 0
    set dropped 0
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

        if {[regexp {^  (PIN|END) (\S+)} $line -> keyword name]} {
            set supply ""
            set layer ""
        } elseif {[regexp {^\s*USE (POWER|GROUND) ;} $line]} {
            set supply $name
        } elseif {$supply ne "" && [regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
            if {$layer in {M8 M9}} {
                lappend shaped $line
            }
            continue
        } elseif {$supply ne "" && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
            # Strap ends stand 9 nm past the outline; they are cut back to it
            if {$layer in {M8 M9}} {
                set clipped {}
                foreach value [list $x0 $y0 $x1 $y1] {
                    lappend clipped [expr {min(max($value, 0.0), $side)}]
                }
                lappend shaped "${indent}RECT [join $clipped] ;"
                incr kept
            } else {
                incr dropped
            }
            continue
        } elseif {[regexp {^\s*END\s*$} $line]} {
            set layer ""
        }
        lappend shaped $line
    }
    if {!$replaced} {
        error "no blockage found in $lef_file"
    }
    if {!$kept} {
        error "no M8 or M9 supply shape found in $lef_file"
    }
    set channel [open $lef_file w]
    puts -nonewline $channel [join $shaped \n]
    close $channel
    puts "dmap: $replaced blockages of the abstract shaped as the L"
    puts "dmap: $kept M8 and M9 supply shapes kept, $dropped on lower layers dropped"
}
