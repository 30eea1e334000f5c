source $::env(DMAP_FLOW_DIR)/setup.tcl

set block [ord::get_db_block]
set db [ord::get_db]

# Chains per clock: scan_in[0] to [6] and scan_out[0] to [6] on core_clk,
# [7] on apb_clk
set chain_clocks {core_clk core_clk core_clk core_clk core_clk core_clk core_clk apb_clk}

# A chain must not end on a synchroniser's first stage (dmap_sync, flop meta)
set ::tail_exclude {*_sync.meta*}

# Scan flops of each clock
foreach clock [lsort -unique $chain_clocks] {
    set flops($clock) {}
    foreach cell [all_registers -clock $clock -edge_triggered -cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {[$inst isBlock]} continue
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            error "[$inst getName] ([[$inst getMaster] getName]) is a register without scan"
        }
        if {[info exists owner([$inst getName])]} {
            error "[$inst getName] is clocked by both $owner([$inst getName]) and $clock"
        }
        set owner([$inst getName]) $clock
        lappend flops($clock) $inst
    }
}

# Order by location: a snake through bands 10.8 um tall, west to east in
# even bands and back in odd ones
proc snake_order {insts} {
    set band_height [expr {10.8 * [[ord::get_db_block] getDbUnitsPerMicron]}]
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set band [expr {int($y / $band_height)}]
        set along [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list $band $along [$inst getName] $inst]
    }
    set ordered {}
    foreach item [lsort -index 0 -integer [lsort -index 1 -integer [lsort -index 2 $keyed]]] {
        lappend ordered [lindex $item 3]
    }
    return $ordered
}

proc is_tail_excluded {inst} {
    foreach pattern $::tail_exclude {
        if {[string match $pattern [$inst getName]]} {
            return 1
        }
    }
    return 0
}

# Cut each clock's snake into its chains, of lengths within one flop
set chains {}
foreach clock [lsort -unique $chain_clocks] {
    set count [llength [lsearch -all -exact $chain_clocks $clock]]
    set ordered [snake_order $flops($clock)]
    set total [llength $ordered]
    for {set part 0} {$part < $count} {incr part} {
        set first [expr {$part * $total / $count}]
        set last [expr {($part + 1) * $total / $count - 1}]
        lappend parts($clock) [lrange $ordered $first $last]
    }
}

# Nets between the chain's ends and its ports get a buffer, placed by the pin
set ::buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
proc port_buffer {name input_net output_net bterm} {
    set buffer [odb::dbInst_create [ord::get_db_block] $::buffer_master $name]
    [$buffer findITerm A] connect $input_net
    [$buffer findITerm Y] connect $output_net
    set box [$bterm getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
}

proc output_net {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[[$iterm getInst] getName]_scan_out"]
        $iterm connect $net
    }
    return $net
}

# Stitch
set chain 0
foreach clock $chain_clocks {
    set members [lindex $parts($clock) 0]
    set parts($clock) [lrange $parts($clock) 1 end]

    # Move the last flop that may end a chain to its end
    if {[is_tail_excluded [lindex $members end]]} {
        for {set index [expr {[llength $members] - 2}]} {$index >= 0} {incr index -1} {
            if {![is_tail_excluded [lindex $members $index]]} break
        }
        if {$index < 0} {
            error "chain $chain holds only synchroniser stages"
        }
        set tail [lindex $members $index]
        set members [concat [lreplace $members $index $index] [list $tail]]
    }

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    if {[$scan_in getNet] eq "NULL"} {
        $scan_in connect [odb::dbNet_create $block "scan_in\[$chain\]"]
    }
    set first_net [odb::dbNet_create $block "scan_chain${chain}_head"]
    port_buffer "scan_chain${chain}_in_buffer" [$scan_in getNet] $first_net $scan_in

    set previous $first_net
    foreach inst $members {
        [$inst findITerm SI] connect $previous
        set previous [output_net [$inst findITerm QN]]
    }

    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    $scan_out disconnect
    set tail_net [odb::dbNet_create $block "scan_chain${chain}_tail"]
    $scan_out connect $tail_net
    port_buffer "scan_chain${chain}_out_buffer" $previous $tail_net $scan_out

    puts "Scan chain $chain: $clock, [llength $members] flops"
    incr chain
}

# The tie cells that held scan_out low now drive nothing
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || ![$iterm isOutputSignal]} continue
        if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            break
        }
    }
}
