source $::env(DMAP_FLOW_DIR)/setup.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set side [expr {double([outline_side]) / $dbu}]
set half [expr {$side / 2}]

# Pins on a vertical edge use M4, on a horizontal edge M3: neither carries
# supply straps. Each pin is 0.2 um deep, inside the outline.
set ::pin_depth 0.2

proc ports_matching {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
                break
            }
        }
    }
    return [lsort -dictionary $names]
}

# Spreads the ports evenly along an edge segment, on the layer's tracks. The
# edge is named by the side that it faces: west, south or north.
proc place_edge_pins {names layer edge position from to} {
    if {![llength $names]} {
        error "no ports for the $edge edge"
    }
    switch $layer {
        M3 { set offset 0.009; set pitch 0.036; set width 0.018 }
        M4 { set offset 0.012; set pitch 0.048; set width 0.024 }
    }
    set step [expr {($to - $from) / [llength $names]}]
    if {$step < 2 * $pitch} {
        error "[llength $names] ports do not fit between $from and $to um"
    }
    set depth $::pin_depth
    set index 0
    foreach name $names {
        set along [expr {$from + ($index + 0.5) * $step}]
        set along [expr {$offset + round(($along - $offset) / $pitch) * $pitch}]
        switch $edge {
            west { set location [list [expr {$position + $depth / 2}] $along]; set size [list $depth $width] }
            south { set location [list $along [expr {$position + $depth / 2}]]; set size [list $width $depth] }
            north { set location [list $along [expr {$position - $depth / 2}]]; set size [list $width $depth] }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size
        incr index
    }
}

# Symbol input: west edge, on the band between the bank groups
set sram_height [expr {double([[[ord::get_db] findMaster $::sram_master] getHeight]) / $dbu}]
set band [expr {$side - 4 * $sram_height - 2 * $::sram_halo}]
place_edge_pins [ports_matching {sym_*}] M4 west 0 \
    [expr {$half - $band / 2}] [expr {$half + $band / 2}]

# LLR output: the notch's south-facing edge
place_edge_pins [ports_matching {llr_*}] M3 north $half \
    [expr {$half + 2.0}] [expr {$side - 2.0}]

# Clock and reset of the core: south edge, just east of the west leg
place_edge_pins [ports_matching {core_clk core_rst_n}] M3 south 0 \
    [expr {$half + 1.0}] [expr {$half + 4.0}]

# Test pins, then the register bus: the rest of the south leg's south edge
place_edge_pins [ports_matching {test_mode scan_en scan_in* scan_out*}] M3 south 0 \
    [expr {$half + 4.0}] [expr {$half + 24.0}]
place_edge_pins [ports_matching {apb_*}] M3 south 0 \
    [expr {$half + 24.0}] [expr {$side - 2.0}]

# Every port must now have a place
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        error "port [$bterm getName] has no place on the outline"
    }
}
