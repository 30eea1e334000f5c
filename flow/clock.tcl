# After the clock tree: SRAM clock pins, scan order, the SDC against the
# tree, repair
source $::env(DMAP_FLOW_DIR)/setup.tcl

set block [ord::get_db_block]

proc clock_driver {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return [$term getInst]
        }
    }
    return ""
}

# The first cell above a clock net that is not a buffer, or "" at the port
proc clock_source {net} {
    set driver [clock_driver $net]
    while {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
        set driver [clock_driver [[$driver findITerm A] getNet]]
    }
    return $driver
}

# SRAM clock buffers
# Each SRAM gets a buffer of its own, fed by the net that feeds the leaf
# buffer of the nearest flop that its root net drove before the tree
# (clock_pre.tcl). The SRAM is then one leaf level down like the flops. Its
# 25 fF clock pin on a shared leaf net slowed that leaf by 50 ps.
set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set sram_number 0
foreach pair $::sram_clock_pins {
    lassign $pair inst_name net_name
    set inst [$block findInst $inst_name]
    set iterm [$inst findITerm clk]
    set box [$iterm getBBox]
    set px [expr {([$box xMin] + [$box xMax]) / 2}]
    set py [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_distance -1
    foreach flop_name [dict get $::sram_root_flops $net_name] {
        set flop [$block findInst $flop_name]
        set loc [$flop getLocation]
        set distance [expr {abs([lindex $loc 0] - $px) + abs([lindex $loc 1] - $py)}]
        if {$best_distance < 0 || $distance < $best_distance} {
            set best $flop
            set best_distance $distance
        }
    }
    set leaf [[$best findITerm CLK] getNet]
    set leaf_driver [lindex [lmap term [$leaf getITerms] {
        expr {[$term isOutputSignal] ? $term : [continue]}
    }] 0]
    set leaf_buffer [$leaf_driver getInst]
    set feed_term [$leaf_buffer findITerm A]
    if {$feed_term eq "NULL" || $feed_term eq ""} {
        error "leaf net [$leaf getName] of $inst_name is not driven by a buffer"
    }
    set feed [$feed_term getNet]

    set buffer [odb::dbInst_create $block $buffer_master "sram_clock_buffer_$sram_number"]
    set sram_net [odb::dbNet_create $block "sram_clock_$sram_number"]
    $sram_net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $sram_net
    $iterm connect $sram_net
    lassign [$best getLocation] fx fy
    $buffer setLocation [expr {($fx + $px) / 2}] [expr {($fy + $py) / 2}]
    $buffer setPlacementStatus PLACED
    puts [format "dmap: %s/clk by %s from %s (beside flop %s, %.1f um away)" $inst_name \
        [$buffer getName] [$feed getName] [$best getName] [expr {$best_distance / 1000.0}]]
    incr sram_number
}
global_connect

# Port budgets count from the mean clock arrival once the tree is built, so
# the SDC is read again now. SDC_FILE is no longer set at this stage.
set ::clock_tree_built 1
read_sdc $::env(DMAP_SDC)
set_propagated_clock [all_clocks]

# Port gates lifted
# A port register under a clock gate is clocked a gate and its subtree after
# the ungated port registers and the SRAMs (run r12). Each gate that clocks a
# port register takes its clock from the net above its leaf buffer, one
# level earlier.
set inputs {}
foreach port [all_inputs -no_clocks] {
    if {[sta::pin_case_logic_value [sta::get_port_pin_error port $port]] in {0 1}} continue
    lappend inputs $port
}
set port_flops {}
foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
    if {[get_property $pin lib_pin_name] eq "D"} {
        lappend port_flops [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    }
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
    if {![get_property $pin is_port]} {
        lappend port_flops [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    }
}
set port_gates [dict create]
foreach flop [lsort -unique $port_flops] {
    set driver [clock_source [[$flop findITerm CLK] getNet]]
    if {$driver ne "" && [string match ICG* [[$driver getMaster] getName]]} {
        dict set port_gates [$driver getName] $driver
    }
}
foreach gate [dict values $port_gates] {
    set clock_term [$gate findITerm CLK]
    set leaf [clock_driver [$clock_term getNet]]
    if {$leaf eq "" || ![string match BUF* [[$leaf getMaster] getName]]} continue
    set leaf_net [$clock_term getNet]
    set feed [[$leaf findITerm A] getNet]
    $clock_term disconnect
    $clock_term connect $feed
    puts "dmap: [$gate getName] lifted from [$leaf_net getName] to [$feed getName]"
    if {[llength [$leaf_net getITerms]] == 1} {
        odb::dbInst_destroy $leaf
        odb::dbNet_destroy $leaf_net
    }
}

# Drivers of the leaf buffers
# The ungated tree's last level drives its leaf buffers over up to 150 um
# with a BUFx8 (34 to 51 ps at SS, run r12). A BUFx16f drives them faster.
set strong_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
set upsized 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "BUFx8_ASAP7_75t_SL"} continue
    set output [$inst findITerm Y]
    set net [$output getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    set drives_buffers 0
    foreach term [$net getITerms] {
        if {[$term isInputSignal] && [string match BUF* [[[$term getInst] getMaster] getName]]} {
            set drives_buffers 1
        }
    }
    if {!$drives_buffers} continue
    if {[clock_source [[$inst findITerm A] getNet]] ne ""} continue
    $inst swapMaster $strong_master
    incr upsized
}
puts "dmap: $upsized clock buffers above the leaf buffers upsized to BUFx16f"

source $::env(DMAP_FLOW_DIR)/scan_reorder.tcl
estimate_parasitics -placement

# Test input trees
# The SDC holds scan_en and test_mode at 0, so no repair had buffered them.
# One port buffer drove all 16,286 scan and clock-gate enables, and an INVx1
# on test_mode drove 184 AO21 gates at a slew of 2.5 ns (run r11). Freed for
# a moment, they get their trees from repair_design.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Repair against the propagated clocks, then legalise what repair moved
repair_timing_helper
detailed_placement
