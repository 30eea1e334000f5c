# Stage delays of the core_clk tree at one corner: the path to the latest
# sink, and the arrivals and global-route layers at each level of the trunk
# CHECK_DESIGN=5_1_grt.odb CHECK_CORNER=slow openroad -no_init -no_splash -exit scripts/clock_stages.tcl

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/scripts/check_setup.tcl
source $root/scripts/corner_liberty.tcl
source $root/scripts/clock_arrival.tcl

set block [read_corner_design]
time_corner $block $lib_corner $root/constraints/dmap_func.sdc

proc late {pin} {
    return [get_property [get_pins $pin] arrival_max_rise]
}

# Latest sink
set sinks [concat [core_clock_flops] [sram_clock_pins $block]]
if {![llength $sinks]} {
    miss "no core_clk sink found"
    exit 1
}
set latest ""
set latest_arrival -1.0
foreach pin $sinks {
    set arrival [late $pin]
    if {$arrival > $latest_arrival} {
        set latest $pin
        set latest_arrival $arrival
    }
}

# Its clock path, cell by cell from the port
set path {}
set sink_inst [sta::sta_to_db_inst [get_cells -of_objects [get_pins $latest]]]
set term [$sink_inst findITerm [get_property [get_pins $latest] lib_pin_name]]
while {1} {
    set net [$term getNet]
    set driver ""
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
            set driver $other
        }
    }
    if {$driver eq ""} break
    set inst [$driver getInst]
    set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set path [linsert $path 0 [list [$inst getName] [[$inst getMaster] getName] $input]]
    set term [$inst findITerm $input]
}
puts [format "Latest core_clk sink at %s: %s, %.1f ps" $corner $latest $latest_arrival]
puts [format "  %-48s %-24s %8s %8s %8s" cell master in cell wire]
set previous 0.0
foreach stage $path {
    lassign $stage name master input
    set in [late $name/$input]
    set out [late $name/[expr {$input eq "CLK" ? "GCLK" : "Y"}]]
    puts [format "  %-48s %-24s %8.1f %8.1f %8.1f" $name $master $in [expr {$out - $in}] [expr {$in - $previous}]]
    set previous $out
}
set sink_name [get_full_name [get_cells -of_objects [get_pins $latest]]]
puts [format "  %-48s %-24s %8.1f %8s %8.1f" $sink_name sink $latest_arrival "" [expr {$latest_arrival - $previous}]]

# Output arrivals at each level of the trunk, and the layers of its nets'
# global routes. A guide's length is the longer side of its box, so the
# sums overstate short stubs on the lower layers.
puts "Arrival at the output of each level:"
foreach {level pattern} {
    "pin buffer" {^clock_pin_buffer$}
    "pin repeater" {^clock_pin_repeater$}
    root {^clock_root$}
    nodes {^clock_node_(northwest|southwest|southeast)_(west|east)$}
    "quarter centres" {^clock_(northwest|southwest|southeast)_arm_[0-9]+(_second)?$}
    branches {^clock_(northwest|southwest|southeast)_[0-9]+_[0-9]+$}
    taps {^clock_tap_[0-9]+_[0-9]+_[0-9]+$}
} {
    set count 0
    set earliest ""
    set worst 0.0
    set layers [dict create]
    foreach inst [$block getInsts] {
        if {![regexp $pattern [$inst getName]]} continue
        set arrival [late [$inst getName]/Y]
        set worst [expr {max($worst, $arrival)}]
        set earliest [expr {$earliest eq "" ? $arrival : min($earliest, $arrival)}]
        incr count

        # Global route of the output net, by layer
        foreach guide [[[$inst findITerm Y] getNet] getGuides] {
            set layer [[$guide getLayer] getName]
            set box [$guide getBox]
            set length [expr {max([$box dx], [$box dy]) / double([$block getDbUnitsPerMicron])}]
            dict set layers $layer [expr {[dict exists $layers $layer] ? [dict get $layers $layer] + $length : $length}]
        }
    }
    if {!$count} {
        miss "no buffer of level $level"
        continue
    }
    set routes {}
    foreach layer [lsort [dict keys $layers]] {
        lappend routes [format "%s %.0f" $layer [dict get $layers $layer]]
    }
    if {![llength $routes]} {
        set routes {"no global routes"}
    }
    puts [format "  %-16s %4d buffers, %.1f to %.1f ps, guides (um) %s" $level $count $earliest $worst [join $routes ", "]]
}
if {[llength $misses]} {
    exit 1
}
exit 0
