# Port timing and clock insertion of dmap at one corner, by the flat routed block or by its Liberty model
# CHECK_VIEW=flat|model CHECK_CORNER=slow|fast CHECK_LOAD=fF VIEW_DIR=views REPORT_DATA=file.tsv openroad -no_init -no_splash -exit scripts/check_views.tcl

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/scripts/view_timing.tcl

proc need_env {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "ERROR: $name is not set"
        exit 2
    }
    return $::env($name)
}
set view [need_env CHECK_VIEW]
set lib_corner [view_corner CHECK_CORNER]
set corner $::env(CHECK_CORNER)
set view_dir [need_env VIEW_DIR]
set data_file [need_env REPORT_DATA]
lassign [view_models $view_dir $corner] model_lib early_lib

# Libraries and the design
source $root/scripts/corner_liberty.tcl
read_corner_liberty $lib_corner
switch -- $view {
    flat {
        set design [need_env CHECK_DESIGN]
        set spef [need_env CHECK_PARASITICS]/$lib_corner.spef
        foreach file [list $design $spef] {
            if {![file exists $file]} {
                puts "ERROR: no file at $file"
                exit 2
            }
        }
        read_db $design
        puts "Design: $design, parasitics $spef"
    }
    model {
        read_liberty -max $model_lib
        read_liberty -min $early_lib
        read_view_abstract $view_dir/dmap.lef
        read_verilog $root/tests/cases/dmap_wrap.v
        link_design dmap_wrap
        puts "Design: dmap_wrap of $model_lib and $early_lib"
    }
    default {
        puts "ERROR: CHECK_VIEW is \"$view\", not flat or model"
        exit 2
    }
}

# Integration constraints, both ways with the reference arrivals that the
# views give for the corner. The SPEF is read after them, because OpenSTA keeps the reduction of an output
# net made before its load was set.
set_outside_latency $view_dir $corner
read_sdc $root/constraints/dmap_integration.sdc
set load [need_env CHECK_LOAD]
if {![string is double -strict $load] || $load < 0} {
    puts "ERROR: CHECK_LOAD is \"$load\", not a load in fF"
    exit 2
}
set_load $load [all_outputs]
puts "Output load: $load fF"
if {$view eq "flat"} {
    read_spef $spef
}
set_propagated_clock [get_clocks {core_clk apb_clk}]

set data [open $data_file w]
puts $data "view\t$view\t$corner\t$lib_corner"

# Worst setup and hold slack over the paths of each port. A port that no
# cell of the flat block uses counts as untimed.
set ports 0
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in {core_clk apb_clk VDD VSS}} continue
    set used 1
    if {$view eq "flat"} {
        set net [[[ord::get_db_block] findBTerm $name] getNet]
        set used [expr {$net ne "NULL" && [llength [$net getITerms]]}]
    }
    set slacks {}
    foreach side {max min} {
        set slack [get_property $port slack_$side]
        if {$slack eq "INF" || $slack eq "" || !$used} {
            set slack none
        } elseif {![string is double $slack]} {
            puts "ERROR: slack of $name reads \"$slack\""
            exit 2
        }
        lappend slacks $slack
    }
    puts $data "port\t$name\t[get_property $port direction]\t[join $slacks \t]"
    incr ports
}
puts "Ports: $ports"

# Clock insertion, rising edge, over every register clock pin; the model's
# from its clock tree path arcs
foreach clock {core_clk apb_clk} {
    if {$view eq "flat"} {
        set early {}
        set late {}
        foreach pin [all_registers -clock $clock -clock_pins] {
            lappend early [get_property $pin arrival_min_rise]
            lappend late [get_property $pin arrival_max_rise]
        }
        if {![llength $early]} {
            puts "ERROR: no register clock pin on $clock"
            exit 2
        }
        set insertion [list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late] [llength $early]]
    } else {
        set insertion [concat [model_clock_tree $model_lib $clock] 1]
    }
    puts $data "clock\t$clock\t[join $insertion \t]"
    puts "Clock $clock: insertion [lrange $insertion 0 1] ps over [lindex $insertion 2] pins"
}

# Reference arrivals: the flat block's register that at_mean_arrival picks,
# midway between its early and late arrival, and the views' figure
if {$view eq "flat"} {
    source /opt/signoff/sdc.tcl
}
foreach clock {core_clk apb_clk} {
    if {$view eq "flat"} {
        set options [at_mean_arrival $clock]
        if {![dict exists $options -reference_pin]} {
            puts "ERROR: at_mean_arrival gives no reference register on $clock"
            exit 2
        }
        set pin [dict get $options -reference_pin]
        set arrival [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
        set reference [list [get_full_name $pin] $arrival]
    } else {
        set reference [list views $::dmap_outside_latency($clock)]
    }
    puts $data "reference\t$clock\t[join $reference \t]"
    puts "Reference arrival of $clock: [lindex $reference 1] ps at [lindex $reference 0]"
}

# Pins of the routed database, and the M8 and M9 straps of the supplies
if {$view eq "flat"} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    puts $data "die\t[expr {[$die xMax] / double($dbu)}]\t[expr {[$die yMax] / double($dbu)}]"
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set place {}
                foreach value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
                    lappend place [expr {$value / double($dbu)}]
                }
                puts $data "pin\t[$bterm getName]\t[$bterm getSigType]\t[[$box getTechLayer] getName]\t[join $place \t]"
            }
        }
    }
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} continue
                set layer [[$box getTechLayer] getName]
                if {$layer ni {M8 M9}} continue
                set place {}
                foreach value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
                    lappend place [expr {$value / double($dbu)}]
                }
                puts $data "strap\t[$net getName]\t$layer\t[join $place \t]"
            }
        }
    }
}
puts $data "end"
close $data
puts "Data: $data_file"
