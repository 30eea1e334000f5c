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

# Output loads and delays
# Each output is timed on its own clock with an output delay of 0, so its
# slack gives the arrival at the pin. The load is set before the SPEF is
# read, because OpenSTA keeps the reduced output net of the first update
# when the load changes later.
set top_load 5.0
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[7]}]
set output_clocks [dict create]
foreach port [all_outputs] {
    set name [get_full_name $port]
    dict set output_clocks $name [expr {$port in $apb_outputs ? "apb_clk" : "core_clk"}]
    set_output_delay 0 -clock [dict get $output_clocks $name] $port
}
set_load $top_load [all_outputs]

# Parasitics that sign-off extracted for the corner
set spef $::env(VIEW_PARASITICS)/$lib_corner.spef
if {![file exists $spef]} {
    error "no parasitics at $spef"
}
read_spef $spef
set_propagated_clock [all_clocks]

# Views
file mkdir $::env(VIEW_DIR)

# Reference clock arrivals
# The port budgets count from the register that at_mean_arrival picks at
# each corner, so the top balances its equalizer, decoder and bus master to
# that register's arrival, midway between early and late as at_mean_arrival
# measures it. It goes to a file that the integration constraints read.
source /opt/signoff/sdc.tcl
set reference_file $::env(VIEW_DIR)/dmap_${corner}_reference.tcl
set channel [open $reference_file w]
puts $channel "# dmap reference clock arrivals at $lib_corner, ps from the clock pin, written by flow/views.tcl"
foreach clock {core_clk apb_clk} {
    set options [at_mean_arrival $clock]
    if {![dict exists $options -reference_pin]} {
        error "at_mean_arrival gives no reference register on $clock"
    }
    set pin [dict get $options -reference_pin]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    set arrival [expr {($early + $late) / 2.0}]
    puts $channel [format "# %s at %s, early %.1f ps, late %.1f ps" $clock [get_full_name $pin] $early $late]
    puts $channel [format "set dmap_outside_latency(%s) %.1f" $clock $arrival]
    puts [format "dmap: reference arrival of %s %.1f ps at %s" $clock $arrival [get_full_name $pin]]
}
close $channel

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

# Output tables from the flat block
# The model's own clock-to-output tables leave out the resistance of the
# block's wire to the pin (117 ps at 20 fF on llr_data[10] of release 1.1),
# and OpenSTA times hold on them with the late path. So every output's delay
# and transition tables are replaced with the flat block's arrivals and
# slews at each load of the table's axis, late in the model and early in
# its twin. The SPEF is read again at each load, for the reason above. The
# pin capacitance is set to 0, since the tables already hold the block's net.
set loads {}
foreach {match axis} [regexp -all -inline {index_1\("([^"]+)"\)} $model] {
    lappend loads {*}[split [string map {" " ""} $axis] ,]
}
set loads [lsort -real -unique $loads]
set flat [dict create]
foreach load $loads {
    set_load $load [all_outputs]
    read_spef $spef
    dict for {name clock} $output_clocks {
        set port [get_ports $name]
        set period [get_property [get_clocks $clock] period]
        foreach edge {rise fall} {
            set late [get_property $port slack_max_$edge]
            set early [get_property $port slack_min_$edge]
            set late_slew [get_property $port slew_max_$edge]
            set early_slew [get_property $port slew_min_$edge]
            foreach value [list $late $early $late_slew $early_slew] {
                if {![string is double -strict $value]} {
                    error "output $name has no $edge arrival or slew at $load fF"
                }
            }
            dict set flat [list $name late cell_$edge $load] [expr {$period - $late}]
            dict set flat [list $name early cell_$edge $load] $early
            dict set flat [list $name late ${edge}_transition $load] $late_slew
            dict set flat [list $name early ${edge}_transition $load] $early_slew
        }
    }
    puts [format "dmap: outputs timed at %.2f fF" $load]
}

set tables 0
foreach side {late early} {
    set pin ""
    set table ""
    set lines {}
    foreach line [split $model \n] {
        if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
            set table ""
        } elseif {[regexp {^(\s*)capacitance : } $line -> indent] && [dict exists $output_clocks $pin]} {
            set line "${indent}capacitance : 0.0000;"
        } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> table]} {
            set table_loads {}
        } elseif {[regexp {index_1\("([^"]+)"\)} $line -> axis] && $table ne ""} {
            set table_loads [split [string map {" " ""} $axis] ,]
        } elseif {[regexp {^(\s*)values\("([^"]+)"\)} $line -> indent values] && $table ne ""
                && [dict exists $output_clocks $pin]} {
            if {[llength [split $values ,]] != [llength $table_loads]} {
                error "the $table table of $pin has [llength [split $values ,]] values for [llength $table_loads] loads"
            }
            set formatted {}
            foreach load $table_loads {
                lappend formatted [format %.5f [dict get $flat [list $pin $side $table $load]]]
            }
            set line "${indent}values(\"[join $formatted ,]\");"
            incr tables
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
set expected [expr {2 * 4 * [dict size $output_clocks]}]
if {$tables != $expected} {
    error "$tables output tables replaced, not $expected"
}
puts "dmap: [dict size $output_clocks] outputs, their delay and transition tables taken from the flat block at [llength $loads] loads"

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
