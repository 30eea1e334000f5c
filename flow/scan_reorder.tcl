# Scan order by clock leaf
# The chains were stitched by location before the tree, so neighbours in a
# chain often sat on different leaves, up to 100 ps apart at FF, and hold
# repair answered with thousands of buffers on scan inputs. Here each clock's
# flops are ordered leaf by leaf and cut into the same chains again. Only the
# SI pins and the chain ends are rewired.
set block [ord::get_db_block]
set chain_clocks {core_clk core_clk core_clk core_clk core_clk core_clk core_clk apb_clk}
set band_height [expr {10.8 * [$block getDbUnitsPerMicron]}]

proc snake_key {location band_height} {
    lassign $location x y
    set band [expr {int($y / $band_height)}]
    return [list $band [expr {$band % 2 ? -$x : $x}]]
}

# Flops of each clock, keyed by their leaf driver's place, then their own
foreach clock [lsort -unique $chain_clocks] {
    set keyed {}
    foreach cell [all_registers -clock $clock -edge_triggered -cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {[$inst isBlock]} continue
        set leaf [[$inst findITerm CLK] getNet]
        set driver_location [$inst getLocation]
        foreach term [$leaf getITerms] {
            if {[$term isOutputSignal]} {
                set driver_location [[$term getInst] getLocation]
            }
        }
        lappend keyed [concat [snake_key $driver_location $band_height] [list [$leaf getName]] \
            [snake_key [$inst getLocation] $band_height] [list [$inst getName] $inst]]
    }
    foreach index {5 4 3 2 1 0} {
        set mode [expr {$index in {2 5} ? "-ascii" : "-integer"}]
        set keyed [lsort $mode -index $index $keyed]
    }
    set ordered [lmap item $keyed {lindex $item 6}]

    set count [llength [lsearch -all -exact $chain_clocks $clock]]
    set total [llength $ordered]
    for {set part 0} {$part < $count} {incr part} {
        set first [expr {$part * $total / $count}]
        set last [expr {($part + 1) * $total / $count - 1}]
        lappend parts($clock) [lrange $ordered $first $last]
    }
}

# Cut the old chains
for {set chain 0} {$chain < [llength $chain_clocks]} {incr chain} {
    [[$block findInst "scan_chain${chain}_out_buffer"] findITerm A] disconnect
}
foreach clock [lsort -unique $chain_clocks] {
    foreach members $parts($clock) {
        foreach inst $members {
            [$inst findITerm SI] disconnect
        }
    }
}

# Stitch again, keeping a synchroniser's first stage off a chain's end
set chain 0
foreach clock $chain_clocks {
    set members [lindex $parts($clock) 0]
    set parts($clock) [lrange $parts($clock) 1 end]

    if {[string match *_sync.meta* [[lindex $members end] getName]]} {
        for {set index [expr {[llength $members] - 2}]} {$index >= 0} {incr index -1} {
            if {![string match *_sync.meta* [[lindex $members $index] getName]]} break
        }
        if {$index < 0} {
            error "chain $chain holds only synchroniser stages"
        }
        set tail [lindex $members $index]
        set members [concat [lreplace $members $index $index] [list $tail]]
    }

    set previous [[[$block findInst "scan_chain${chain}_in_buffer"] findITerm Y] getNet]
    foreach inst $members {
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan_out"]
            $output connect $previous
        }
    }
    [[$block findInst "scan_chain${chain}_out_buffer"] findITerm A] connect $previous
    puts "dmap: scan chain $chain reordered, $clock, [llength $members] flops"
    incr chain
}

# Buffers that drove only scan inputs of the old order now drive nothing.
# They go through the resizer, which keeps the timer's netlist in step;
# destroying them in the database made repair_design crash on one netlist.
estimate_parasitics -placement
set removed 0
set previous_dead {}
for {set round 0} {$round < 8} {incr round} {
    set dead {}
    foreach inst [$block getInsts] {
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        if {[[[$inst findITerm A] getNet] getSigType] eq "CLOCK"} continue
        set net [[$inst findITerm Y] getNet]
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} continue
        lappend dead [$inst getName]
    }
    if {![llength $dead] || $dead eq $previous_dead} break
    remove_buffers {*}$dead
    incr removed [llength $dead]
    set previous_dead $dead
}
puts "dmap: $removed buffers left without loads by the new order were removed"
