# Clock, hold-buffer, Vt and utilization targets of a dmap database at one corner
# CHECK_DESIGN=4_cts.odb CHECK_CORNER=slow openroad -no_init -no_splash -exit scripts/check_targets.tcl

set max_insertion 350.0
set max_skew 80.0
set max_hold_share 10.0
set max_slvt_share 35.0
set max_utilization 52.0
set sram_master fakeram_256x64
set root [file dirname [file dirname [file normalize [info script]]]]

set misses {}
proc miss {text} {
    lappend ::misses $text
    puts "MISS: $text"
}
proc verdict {failed} {
    return [expr {$failed ? "FAIL" : "PASS"}]
}

# Design and corner
if {![info exists ::env(CHECK_DESIGN)] || ![file exists $::env(CHECK_DESIGN)]} {
    puts "ERROR: CHECK_DESIGN names no file"
    exit 2
}
set corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : ""}]
switch -- $corner {
    slow { set lib_corner SS }
    fast { set lib_corner FF }
    default {
        puts "ERROR: CHECK_CORNER is \"$corner\", not slow or fast"
        exit 2
    }
}
set sdc_file $root/constraints/dmap_func.sdc
if {[info exists ::env(CHECK_SDC)] && $::env(CHECK_SDC) ne ""} {
    set sdc_file $::env(CHECK_SDC)
}

# Liberty of the corner
source $root/scripts/corner_liberty.tcl
read_corner_liberty $lib_corner
read_db $::env(CHECK_DESIGN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "Design: $::env(CHECK_DESIGN), corner $corner ($lib_corner)"

# Standard cells: everything but SRAMs, fill and taps. Ties, clock buffers
# and antenna diodes count.
set cell_count 0
set cell_area 0.0
set slvt_count 0
set slvt_area 0.0
set hold_count 0
set hold_area 0.0
set used_area 0.0
set srams {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set used_area [expr {$used_area + $area}]
    if {[$master isBlock]} {
        if {[$master getName] eq $sram_master} {
            lappend srams [$inst getName]
        }
        continue
    }
    if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
    incr cell_count
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt_count
        set slvt_area [expr {$slvt_area + $area}]
    }
    # Hold repair names its buffers hold1, hold2 and so on
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
        incr hold_count
        set hold_area [expr {$hold_area + $area}]
    }
}
puts [format "Standard cells: %d, %.1f um2 (without SRAMs, taps and fill)" $cell_count $cell_area]
if {$cell_count == 0} {
    miss "the database holds no standard cells"
    set cell_count 1
    set cell_area 1.0
}
if {[llength $srams] != 16} {
    miss "[llength $srams] instances of $sram_master, not 16"
}

# Timing at this corner alone, so that no other corner's arrivals mix in
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5

# Parasitics: a SPEF if given, else global routes, else the placement
set routed_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} {
        incr routed_nets
    }
}
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    read_spef $::env(CHECK_SPEF)
    set parasitics "SPEF $::env(CHECK_SPEF)"
} elseif {[grt::have_routes]} {
    estimate_parasitics -global_routing
    set parasitics "global routes"
} elseif {$routed_nets} {
    miss "$routed_nets nets are routed, but no SPEF is given and no global routes are stored"
    estimate_parasitics -placement
    set parasitics "placement estimate, on a routed database"
} else {
    estimate_parasitics -placement
    set parasitics "placement estimate"
}
puts "Parasitics: $parasitics"

# Clock sinks of core_clk: flops and SRAM clock pins
set flop_pins {}
foreach pin [all_registers -clock core_clk -clock_pins] {
    if {[regexp {^(SDF|DFF)} [get_property [get_cells -of_objects $pin] ref_name]]} {
        lappend flop_pins [get_full_name $pin]
    }
}
set sram_pins {}
foreach name $srams {
    lappend sram_pins [get_full_name [get_pins $name/clk]]
}

# Registers on port paths: a flop whose D is reached from an input, or
# whose output reaches an output port. Ports held by case analysis
# (scan_en, test_mode) are left out, because they reach every flop's reset
# logic in a mode that is never timed.
set inputs {}
foreach port [all_inputs -no_clocks] {
    if {[sta::pin_case_logic_value [sta::get_port_pin_error port $port]] in {0 1}} continue
    lappend inputs $port
}
set port_flops [dict create]
foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
    if {[get_property $pin lib_pin_name] ne "D"} continue
    dict set port_flops [get_full_name [get_cells -of_objects $pin]]/CLK 1
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
    if {[get_property $pin is_port]} continue
    dict set port_flops [get_full_name [get_cells -of_objects $pin]]/CLK 1
}
set port_pins {}
foreach pin $flop_pins {
    if {[dict exists $port_flops $pin]} {
        lappend port_pins $pin
    }
}
puts "Sinks of core_clk: [llength $flop_pins] flops, [llength $port_pins] of them on port paths, [llength $sram_pins] SRAMs"

# Late arrival of the rising edge, derates included
proc arrivals {pins} {
    set found {}
    set missing {}
    foreach name $pins {
        set arrival [get_property [get_pins $name] arrival_max_rise]
        if {$arrival eq "" || ![string is double $arrival] || abs($arrival) > 1e6} {
            lappend missing $name
            continue
        }
        lappend found [list $name $arrival]
    }
    if {[llength $missing]} {
        miss "no clock arrival at [llength $missing] pins, [lindex $missing 0] the first"
    }
    return $found
}
proc spread {label found} {
    if {![llength $found]} {
        miss "$label: no arrival measured"
        return {}
    }
    set sorted [lsort -real -index 1 $found]
    lassign [lindex $sorted 0] early_pin early
    lassign [lindex $sorted end] late_pin late
    puts [format "  %s: %d pins, %.1f to %.1f ps (earliest %s, latest %s)" \
        $label [llength $found] $early $late $early_pin $late_pin]
    return [list $early $late]
}

# Clock arrival at the port registers and SRAMs
set tree_built 1
set port_net [[$block findBTerm core_clk] getNet]
foreach iterm [$port_net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [regexp {^(SDF|DFF)} [$master getName]]} {
        set tree_built 0
        break
    }
}
set sram_found [arrivals $sram_pins]
set port_found [arrivals $port_pins]
set flop_found [arrivals $flop_pins]
puts "Clock arrival of core_clk at $corner, late, rising edge:"
spread "SRAM clock pins (estimate, typical-only SRAM model)" $sram_found
spread "port registers" $port_found
set target_range [spread "port registers and SRAMs" [concat $port_found $sram_found]]
set all_range [spread "every flop and SRAM, for information" [concat $flop_found $sram_found]]
if {!$tree_built} {
    miss "sinks of core_clk sit on its port net, so the tree is missing or bypassed"
}
if {[llength $target_range] == 2} {
    lassign $target_range early late
    set skew [expr {$late - $early}]
    set failed [expr {!$tree_built || $late > $max_insertion}]
    puts [format "Clock insertion at %s, port registers and SRAMs (SRAMs estimated): %.1f ps, limit %.0f ps, %s" \
        $corner $late $max_insertion [verdict $failed]]
    if {$late > $max_insertion} {
        miss [format "insertion %.1f ps is over %.0f ps" $late $max_insertion]
    }
    set failed [expr {!$tree_built || $skew > $max_skew}]
    puts [format "Clock skew at %s, port registers and SRAMs (SRAMs estimated): %.1f ps, limit %.0f ps, %s" \
        $corner $skew $max_skew [verdict $failed]]
    if {$skew > $max_skew} {
        miss [format "skew %.1f ps is over %.0f ps" $skew $max_skew]
    }
} else {
    puts "Clock insertion and skew at $corner: not measured, FAIL"
}
if {[llength $all_range] == 2} {
    lassign $all_range early late
    puts [format "Clock insertion and skew at %s, every flop and SRAM (information): %.1f ps, %.1f ps" \
        $corner $late [expr {$late - $early}]]
}

# Clock-path slew, where the SDC limits it
set channel [open $sdc_file]
set sdc_text [read $channel]
close $channel
regsub -all {\\\n} $sdc_text " " sdc_text
set slew_limits {}
foreach line [regexp -all -inline -line {^\s*set_max_transition\s.*$} $sdc_text] {
    if {[string match *-data_path* $line]} continue
    if {![regexp {\s([0-9.]+)(\s|$)} $line -> value]} {
        miss "no limit read from: [string trim $line]"
        continue
    }
    lappend slew_limits $value
}
if {![llength $slew_limits]} {
    puts "Clock-path slew: not applicable, the SDC sets no clock slew limit"
} else {
    set limit [tcl::mathfunc::min {*}$slew_limits]
    set worst 0.0
    set worst_pin ""
    foreach name [concat $flop_pins $sram_pins] {
        set slew [get_property [get_pins $name] slew_max]
        if {$slew eq "" || ![string is double $slew]} {
            miss "no slew at $name"
            continue
        }
        if {$slew > $worst} {
            set worst $slew
            set worst_pin $name
        }
    }
    set failed [expr {$worst > $limit}]
    puts [format "Clock-path slew at %s, at the flops and SRAMs: %.1f ps at %s, limit %s ps, %s" \
        $corner $worst $worst_pin $limit [verdict $failed]]
    if {$failed} {
        miss [format "clock slew %.1f ps at %s is over %s ps" $worst $worst_pin $limit]
    }
}

# Hold buffers against the standard-cell area
set hold_share [expr {100.0 * $hold_area / $cell_area}]
set failed [expr {$hold_share > $max_hold_share}]
puts [format "Hold buffers: %.2f%% of standard-cell area (%d cells, %.1f um2), limit %.0f%%, %s" \
    $hold_share $hold_count $hold_area $max_hold_share [verdict $failed]]
if {$failed} {
    miss [format "hold buffers take %.2f%% of the cell area" $hold_share]
}

# SLVT share: the limit is on the count, the area is for information
set slvt_share [expr {100.0 * $slvt_count / $cell_count}]
set failed [expr {$slvt_share > $max_slvt_share}]
puts [format "SLVT share: %.1f%% of standard cells (%d), %.1f%% of their area, limit %.0f%% of cells, %s" \
    $slvt_share $slvt_count [expr {100.0 * $slvt_area / $cell_area}] $max_slvt_share [verdict $failed]]
if {$failed} {
    miss [format "SLVT cells are %.1f%% of the standard cells" $slvt_share]
}

# Utilization of the L: cells, taps and SRAMs over the L, as the floorplan
# check counts it. Cells over the rows, which leave out the SRAMs and their
# halos, for information.
set side [expr {double([[$block getDieArea] xMax]) / $dbu}]
set l_area [expr {3.0 * $side * $side / 4}]
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}
set utilization [expr {100.0 * $used_area / $l_area}]
set failed [expr {$utilization > $max_utilization}]
puts [format "Utilization of the L: %.1f%% (%.0f of %.0f um2), limit %.0f%%, %s" \
    $utilization $used_area $l_area $max_utilization [verdict $failed]]
puts [format "  standard cells over the rows, for information: %.1f%% (%.0f um2 of rows)" \
    [expr {100.0 * $cell_area / $row_area}] $row_area]
if {$failed} {
    miss [format "utilization %.1f%% is over %.0f%%" $utilization $max_utilization]
}

# Verdict
if {[llength $misses]} {
    puts "TARGETS CHECK FAIL at $corner: [llength $misses] misses"
    exit 1
}
puts "TARGETS CHECK PASS at $corner"
exit 0
