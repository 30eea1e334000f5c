# Clock sinks, arrivals, tree pins and parasitics, for the targets check and the clock report

set max_insertion 350.0
set max_skew 80.0
set sram_master fakeram_256x64

# The database that a sign-off run exported, if its content equals design's
proc signoff_exported {parasitics_dir design} {
    set export [file join [file dirname $parasitics_dir] layout export.tcl]
    if {![file exists $export]} {
        return ""
    }
    set channel [open $export]
    set text [read $channel]
    close $channel
    if {![regexp {set ::so::odb "([^"]+)"} $text -> exported] || ![file exists $exported]} {
        return ""
    }
    if {[file size $exported] != [file size $design]
        || [lindex [exec sha256sum $exported] 0] ne [lindex [exec sha256sum $design] 0]} {
        return ""
    }
    return $exported
}

# Parasitics of one corner. A routed database reads sign-off's extraction of
# that corner, because the final stage's SPEF is extracted for one corner
# only. The extraction counts only when the sign-off run exported a database
# of the same content and the SPEF is not older than it. Then the SPEF given,
# then global routes, then the placement.
proc read_clock_parasitics {block design lib_corner spef parasitics_dir} {
    set routed_nets 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        if {[$net getWire] ne "NULL"} {
            incr routed_nets
        }
    }
    set corner_spef [file join $parasitics_dir $lib_corner.spef]
    if {$routed_nets && $parasitics_dir ne "" && [file exists $corner_spef]} {
        set exported [signoff_exported $parasitics_dir $design]
        if {$exported ne "" && [file mtime $corner_spef] >= [file mtime $exported]} {
            read_spef $corner_spef
            return "sign-off's $lib_corner SPEF $corner_spef"
        }
        puts "Note: $corner_spef is not read, since its sign-off run did not export this database or the SPEF is older"
    }
    if {$spef ne ""} {
        if {![file exists $spef]} {
            miss "no SPEF at $spef"
            return "none"
        }
        read_spef $spef
        return "SPEF $spef"
    }
    if {[grt::have_routes]} {
        estimate_parasitics -global_routing
        if {$routed_nets} {
            miss "$routed_nets nets are routed, but no SPEF is read, so the global routes stand in"
            return "global routes, on a routed database"
        }
        return "global routes"
    }
    estimate_parasitics -placement
    if {$routed_nets} {
        miss "$routed_nets nets are routed, but no SPEF is found and no global routes are stored"
        return "placement estimate, on a routed database"
    }
    return "placement estimate"
}

# Liberty of CHECK_CORNER and the database CHECK_DESIGN. Sets corner and
# lib_corner.
proc read_corner_design {} {
    check_design
    set ::corner $::env(CHECK_CORNER)
    set ::lib_corner [check_corner]
    read_corner_liberty $::lib_corner
    read_db $::env(CHECK_DESIGN)
    return [ord::get_db_block]
}

# Timing of CHECK_DESIGN at one corner alone, so that no other corner's
# arrivals mix in. CHECK_SPEF and CHECK_PARASITICS choose the parasitics.
proc time_corner {block lib_corner sdc_file} {
    set ::clock_tree_built 1
    read_sdc $sdc_file
    set_propagated_clock [all_clocks]
    uplevel #0 [list source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl]
    set_wire_rc -clock -layer M5
    set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
    set parasitics_dir [expr {[info exists ::env(CHECK_PARASITICS)] ? $::env(CHECK_PARASITICS) : ""}]
    set parasitics [read_clock_parasitics $block $::env(CHECK_DESIGN) $lib_corner $spef $parasitics_dir]
    puts "Parasitics: $parasitics"
    return $parasitics
}

# Clock pins of the core_clk flops (scan or not, gated or not) and of the SRAMs
proc core_clock_flops {} {
    set pins {}
    foreach pin [all_registers -clock core_clk -clock_pins] {
        if {[regexp {^(SDF|DFF)} [get_property [get_cells -of_objects $pin] ref_name]]} {
            lappend pins [get_full_name $pin]
        }
    }
    return $pins
}
proc sram_clock_pins {block} {
    set pins {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $::sram_master} {
            lappend pins [get_full_name [get_pins [$inst getName]/clk]]
        }
    }
    return $pins
}

# Port registers: a flop whose D is reached from an input, or whose output
# reaches an output port. Ports held by case analysis (scan_en, test_mode)
# are left out, because they reach every flop's reset logic in a mode that
# is never timed.
proc port_register_pins {flop_pins} {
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
    set pins {}
    foreach pin $flop_pins {
        if {[dict exists $port_flops $pin]} {
            lappend pins $pin
        }
    }
    return $pins
}

# Early and late arrival of the rising clock edge, derates included, as
# {pin early late}
proc clock_arrivals {pins} {
    set found {}
    set missing {}
    foreach name $pins {
        set pin [get_pins $name]
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        set known 1
        foreach arrival [list $early $late] {
            if {$arrival eq "" || ![string is double $arrival] || abs($arrival) > 1e6} {
                set known 0
            }
        }
        if {!$known} {
            lappend missing $name
            continue
        }
        lappend found [list $name $early $late]
    }
    if {[llength $missing]} {
        miss "no clock arrival at [llength $missing] pins, [lindex $missing 0] the first"
    }
    return $found
}

# Insertion is the latest late arrival over the sinks, skew the latest minus
# the earliest late arrival, as {insertion skew earliest_pin latest_pin}
proc clock_spread {found} {
    if {![llength $found]} {
        return {}
    }
    set sorted [lsort -real -index 2 $found]
    set first [lindex $sorted 0]
    set last [lindex $sorted end]
    set late [lindex $last 2]
    return [list $late [expr {$late - [lindex $first 2]}] [lindex $first 0] [lindex $last 0]]
}

# Sinks still on the port net mean that the tree is missing or bypassed
proc clock_tree_built {block} {
    foreach iterm [[[$block findBTerm core_clk] getNet] getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] || [regexp {^(SDF|DFF)} [$master getName]]} {
            return 0
        }
    }
    return 1
}

# Every pin of a clock's network, from its source through buffers,
# inverters, clock gates (CLK to GCLK) and any other gate, to the register
# clock pins. Returns a dict of pin to the instance that drives its net.
# A clock that reaches a data pin is counted in ::clock_data_pins and not
# followed.
proc clock_network_pins {clock_name} {
    set tree [dict create]
    set seen_nets [dict create]
    set queue {}
    set block [ord::get_db_block]
    foreach source [get_property [get_clocks $clock_name] sources] {
        set port [$block findBTerm [get_full_name $source]]
        if {$port eq "NULL" || [$port getNet] eq "NULL"} {
            miss "$clock_name has no source port with a net"
            continue
        }
        lappend queue [list [get_nets [[$port getNet] getName]] [get_full_name $source]]
    }
    while {[llength $queue]} {
        lassign [lindex $queue end] net driver
        set queue [lrange $queue 0 end-1]
        set net_name [get_full_name $net]
        if {[dict exists $seen_nets $net_name]} continue
        dict set seen_nets $net_name 1
        foreach pin [get_pins -of_objects $net -filter "direction==input"] {
            set name [get_full_name $pin]
            if {[get_property $pin is_register_clock]} {
                dict set tree $name $driver
                continue
            }
            set cell [get_cells -of_objects $pin]
            set lib_cell [get_lib_cells -of_objects $cell]
            set through [expr {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]
                || [get_property $pin is_clock]}]
            if {!$through} {
                set through 1
                foreach other [get_pins -of_objects $cell] {
                    if {[get_property $other is_register_clock]} {
                        set through 0
                    }
                }
            }
            if {!$through} {
                incr ::clock_data_pins
                continue
            }
            dict set tree $name $driver
            set cell_name [get_full_name $cell]
            foreach output [get_pins -of_objects $cell -filter "direction==output"] {
                dict set tree [get_full_name $output] $cell_name
                set output_net [get_nets -quiet -of_objects $output]
                if {[llength $output_net] && $output_net ne "NULL"} {
                    lappend queue [list $output_net $cell_name]
                }
            }
        }
    }
    return $tree
}

# Clock-path slew limits of an SDC, as a dict of clock to limit
proc clock_slew_limits {sdc_file} {
    set channel [open $sdc_file]
    set text [read $channel]
    close $channel
    regsub -all {\\\n} $text " " text
    set limits [dict create]
    foreach line [regexp -all -inline -line {^\s*set_max_transition\s.*-clock_path.*$} $text] {
        if {![regexp {set_max_transition\s+([0-9.]+)\s} $line -> value]
                || ![regexp {get_clocks\s+\{?([^\]\}]+)} $line -> clocks]} {
            miss "no limit read from: [string trim $line]"
            continue
        }
        foreach clock $clocks {
            if {![dict exists $limits $clock] || $value < [dict get $limits $clock]} {
                dict set limits $clock $value
            }
        }
    }
    return $limits
}

# Place of a pin in um
proc pin_place {name} {
    set block [ord::get_db_block]
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set dbu [$block getDbUnitsPerMicron]
    return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
