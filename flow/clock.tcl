# After the clock tree: SRAM clock pins, gate taps, calibration, scan order,
# the SDC against the tree, repair
source $::env(DMAP_FLOW_DIR)/setup.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set strong_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
set ::delay_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_SL]

proc clock_driver {net} {
    if {$net eq "NULL" || $net eq ""} {
        return ""
    }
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

# Is a net on the core_clk register tree (buffers only up to the port)
proc on_core_tree {net} {
    set driver [clock_driver $net]
    while {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
        set net [[$driver findITerm A] getNet]
        set driver [clock_driver $net]
    }
    if {$driver ne "" || $net eq "NULL"} {
        return 0
    }
    return [expr {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] core_clk] >= 0}]
}

# A chain of buffers from a net, the first at (x, y) and the last at
# (to_x, to_y); returns the net at the end of the chain
proc buffer_chain {master name count input_net x y to_x to_y} {
    set block [ord::get_db_block]
    set spans [expr {max(1, $count - 1)}]
    for {set i 1} {$i <= $count} {incr i} {
        set buffer [odb::dbInst_create $block $master "${name}_$i"]
        set net [odb::dbNet_create $block "${name}_${i}_net"]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $input_net
        [$buffer findITerm Y] connect $net
        $buffer setLocation [expr {int($x + ($to_x - $x) * ($i - 1) / $spans)}] \
            [expr {int($y + ($to_y - $y) * ($i - 1) / $spans)}]
        $buffer setPlacementStatus PLACED
        set input_net $net
    }
    return $input_net
}

# A delay chain in front of one input pin
proc delay_pin {term name count} {
    set feed [$term getNet]
    $term disconnect
    lassign [[$term getInst] getLocation] x y
    set row [expr {int(0.27 * [[ord::get_db_block] getDbUnitsPerMicron])}]
    $term connect [buffer_chain $::delay_master $name $count $feed $x [expr {$y + $row}] $x [expr {$y + $count * $row}]]
}

proc late_arrival {pin_name} {
    return [get_property [get_pins $pin_name] arrival_max_rise]
}

# Core_clk flops by the gate above them ("" for ungated), with their arrival
proc core_flop_arrivals {} {
    set by_gate [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^(SDFH|DFFHQN)} [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm CLK] getNet]
        set source [clock_source $net]
        if {$source eq ""} {
            if {![on_core_tree $net]} continue
            dict lappend by_gate "" [late_arrival [$inst getName]/CLK]
            continue
        }
        if {![string match ICG* [[$source getMaster] getName]]} continue
        if {![on_core_tree [[$source findITerm CLK] getNet]]} continue
        dict lappend by_gate [$source getName] [late_arrival [$inst getName]/CLK]
    }
    return $by_gate
}

proc mean {values} {
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
    }
    return [expr {$sum / [llength $values]}]
}

proc median {values} {
    set sorted [lsort -real $values]
    return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# Input pins on a net that see more than limit ps of slew at the slow corner
proc slow_loads {net limit} {
    set terms {}
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        set pin [get_pins -quiet [[$term getInst] getName]/[[$term getMTerm] getName]]
        if {$pin ne "" && [get_property $pin slew_max_rise] > $limit} {
            lappend terms $term
        }
    }
    return $terms
}

# Places split into count groups by k-means; points are {item x y ...}
proc place_groups {points count} {
    set centres {}
    set size [llength $points]
    for {set i 0} {$i < $count} {incr i} {
        lappend centres [lrange [lindex $points [expr {$i * $size / $count}]] 1 2]
    }
    for {set pass 0} {$pass < 30} {incr pass} {
        set members [lrepeat $count {}]
        foreach point $points {
            set best 0
            set best_distance -1
            for {set i 0} {$i < $count} {incr i} {
                lassign [lindex $centres $i] cx cy
                set distance [expr {abs([lindex $point 1] - $cx) + abs([lindex $point 2] - $cy)}]
                if {$best_distance < 0 || $distance < $best_distance} {
                    set best $i
                    set best_distance $distance
                }
            }
            lset members $best [concat [lindex $members $best] [list $point]]
        }
        set centres {}
        foreach group $members {
            if {![llength $group]} {
                lappend centres {0 0}
                continue
            }
            set sx 0
            set sy 0
            foreach point $group {
                incr sx [lindex $point 1]
                incr sy [lindex $point 2]
            }
            lappend centres [list [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]]
        }
    }
    set groups {}
    foreach centre $centres group $members {
        if {[llength $group]} {
            lappend groups [list $centre $group]
        }
    }
    return $groups
}

# Clock buffers left without loads, up the tree
proc remove_idle_clock_buffers {} {
    set removed 1
    while {$removed} {
        set removed 0
        foreach inst [[ord::get_db_block] getInsts] {
            if {![string match BUF* [[$inst getMaster] getName]]} continue
            set out [[$inst findITerm Y] getNet]
            if {$out eq "NULL" || [$out getSigType] ne "CLOCK"} continue
            if {[llength [$out getITerms]] == 1 && ![llength [$out getBTerms]]} {
                odb::dbInst_destroy $inst
                odb::dbNet_destroy $out
                set removed 1
            }
        }
    }
}

# SRAM clock buffers
# Each SRAM gets a buffer of its own beside its clock pin, fed by the
# register tree net nearest the pin among those that feed leaf buffers, so
# that it is clocked one leaf level down like the flops. A feed more than
# 50 um away gets a repeater halfway. A buffer beside the feed's driver left
# 130 to 240 ps of slew on the SRAM pin, and the 25 fF pin on a shared leaf
# net slowed that leaf by 50 ps (run r06).
set feeds {}
foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set out [[$inst findITerm Y] getNet]
    if {$out eq "NULL" || [$out getSigType] ne "CLOCK" || ![on_core_tree $out]} continue
    set feeds_leaves 0
    foreach term [$out getITerms] {
        if {![$term isInputSignal]} continue
        set load [$term getInst]
        if {![string match BUF* [[$load getMaster] getName]]} continue
        set load_net [[$load findITerm Y] getNet]
        if {$load_net eq "NULL"} continue
        foreach load_term [$load_net getITerms] {
            if {[$load_term isInputSignal] && [regexp {^(SDFH|DFFHQN)} [[[$load_term getInst] getMaster] getName]]} {
                set feeds_leaves 1
            }
        }
    }
    if {$feeds_leaves} {
        lassign [$inst getLocation] x y
        lappend feeds [list $out $x $y]
    }
}
if {![llength $feeds]} {
    error "no register tree net feeds leaf buffers"
}
set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set sram_number 0
foreach pair $::sram_clock_pins {
    lassign $pair inst_name net_name
    set iterm [[$block findInst $inst_name] findITerm clk]
    set box [$iterm getBBox]
    set px [expr {([$box xMin] + [$box xMax]) / 2}]
    set py [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_distance -1
    foreach feed $feeds {
        lassign $feed net fx fy
        set distance [expr {abs($fx - $px) + abs($fy - $py)}]
        if {$best_distance < 0 || $distance < $best_distance} {
            set best $feed
            set best_distance $distance
        }
    }
    lassign $best feed fx fy
    if {$best_distance > 50 * $dbu} {
        set feed [buffer_chain $strong_master sram_clock_repeater_$sram_number 1 $feed \
            [expr {($fx + $px) / 2}] [expr {($fy + $py) / 2}] $px $py]
    }
    set buffer [odb::dbInst_create $block $buffer_master "sram_clock_buffer_$sram_number"]
    set sram_net [odb::dbNet_create $block "sram_clock_$sram_number"]
    $sram_net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $sram_net
    $iterm connect $sram_net
    $buffer setLocation [expr {int($fx + 0.85 * ($px - $fx))}] [expr {int($fy + 0.85 * ($py - $fy))}]
    $buffer setPlacementStatus PLACED
    puts [format "dmap: %s/clk by %s from %s, %.1f um" $inst_name [$buffer getName] \
        [[lindex $best 0] getName] [expr {double($best_distance) / $dbu}]]
    incr sram_number
}
global_connect

# Port budgets count from the mean clock arrival once the tree is built, so
# the SDC is read again now. SDC_FILE is no longer set at this stage.
set ::clock_tree_built 1
read_sdc $::env(DMAP_SDC)
set_propagated_clock [all_clocks]

# Drivers of the leaf buffers
# The tree builder drives leaf buffers over up to 150 um with a BUFx8 (34 to
# 51 ps at SS, run r12), in the register tree and under the clock gates alike.
# A BUFx16f drives them faster.
set upsized 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "BUFx8_ASAP7_75t_SL"} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    set drives_buffers 0
    foreach term [$net getITerms] {
        if {[$term isInputSignal] && [string match BUF* [[[$term getInst] getMaster] getName]]} {
            set drives_buffers 1
        }
    }
    if {!$drives_buffers} continue
    $inst swapMaster $strong_master
    incr upsized
}
puts "dmap: $upsized clock buffers above leaf buffers upsized to BUFx16f"

# Long clock wires
# The root buffer sits 137 um from the pin, at 131 ps of slew at SS behind
# the SDC's port driver, so repeaters carry the clock to it, one each 70 um
# from a BUFx16f at the pin. Last-level nets of the register tree run 60 um
# and more from their driver to nine leaf buffers, at up to 150 ps of slew
# (run r14). The loads of such a net that see more than 45 ps get a BUFx16f
# of their own at their centre, twice over. The tree builder's
# repair_clock_nets buffered the whole tree and made the ungated flops
# 100 ps later, and splitting the gates' subtrees too made the latest gates
# 20 ps later.
set port_net [$block findNet core_clk]
set box [[$block findBTerm core_clk] getBBox]
set px [expr {([$box xMin] + [$box xMax]) / 2}]
set py [expr {[$box yMax] + int(2 * $dbu)}]
set root_terms {}
foreach term [$port_net getITerms] {
    if {[$term isInputSignal]} {
        lappend root_terms $term
    }
}
lassign [[[lindex $root_terms 0] getInst] getLocation] rx ry
set count [expr {1 + int((abs($rx - $px) + abs($ry - $py)) / (70.0 * $dbu))}]
foreach term $root_terms {
    $term disconnect
}
set root_net [buffer_chain $strong_master clock_root_repeater $count $port_net $px $py \
    [expr {$px + ($rx - $px) * ($count - 1) / $count}] [expr {$py + ($ry - $py) * ($count - 1) / $count}]]
foreach term $root_terms {
    $term connect $root_net
}
puts "dmap: $count repeaters from the clock pin to the root buffer"

estimate_parasitics -placement
set split_number 0
foreach pass {1 2} {
    set splits {}
    foreach inst [$block getInsts] {
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        set out [[$inst findITerm Y] getNet]
        if {$out eq "NULL" || [$out getSigType] ne "CLOCK" || ![on_core_tree $out]} continue
        set slow [slow_loads $out 45.0]
        if {[llength $slow] > 1} {
            lappend splits [list $out $slow]
        }
    }
    foreach split $splits {
        lassign $split net terms
        set sx 0
        set sy 0
        foreach term $terms {
            lassign [[$term getInst] getLocation] x y
            incr sx $x
            incr sy $y
            $term disconnect
        }
        set cx [expr {$sx / [llength $terms]}]
        set cy [expr {$sy / [llength $terms]}]
        set branch [buffer_chain $strong_master clock_split_$split_number 1 $net $cx $cy $cx $cy]
        foreach term $terms {
            $term connect $branch
        }
        incr split_number
    }
    global_connect
    detailed_placement
    estimate_parasitics -placement
}
puts "dmap: $split_number clock nets split for slew"

# Gate taps
# The tree builder hangs the 224 core_clk clock gates on leaf nets like
# flops, so a gated flop comes a gate and a two- or three-level subtree
# (35 to 115 ps at SS) after the ungated ones (run r14). Each gate comes off
# its leaf net. Gates are grouped by place, about eight to a group, and each
# group
# gets a tap buffer beside the driver of an upper register tree net and a
# line of buffers, one each 50 um, to the group. Groups with the deepest
# subtrees pick first, from the earliest nets, and a net takes at most three
# taps so that its own flops don't slow down.
set gate_delays [dict create]
dict for {gate arrivals} [core_flop_arrivals] {
    if {$gate eq ""} continue
    dict set gate_delays $gate [expr {[mean $arrivals] - [late_arrival $gate/CLK]}]
}
set gates {}
dict for {name delay} $gate_delays {
    set gate [$block findInst $name]
    lassign [$gate getLocation] x y
    lappend gates [list $gate $x $y $delay]
}
set taps {}
foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set out [[$inst findITerm Y] getNet]
    if {$out eq "NULL" || [$out getSigType] ne "CLOCK" || ![on_core_tree $out]} continue
    set drives_buffers 0
    foreach term [$out getITerms] {
        if {[$term isInputSignal] && [string match BUF* [[[$term getInst] getMaster] getName]]} {
            set drives_buffers 1
        }
    }
    if {!$drives_buffers} continue
    lassign [$inst getLocation] x y
    lappend taps [list [$out getName] $x $y [late_arrival [$inst getName]/Y] 0]
}
foreach entry $gates {
    [[lindex $entry 0] findITerm CLK] disconnect
}
remove_idle_clock_buffers
set kept {}
foreach tap $taps {
    if {[$block findNet [lindex $tap 0]] ne "NULL"} {
        lappend kept $tap
    }
}
set taps $kept

set groups {}
foreach group [place_groups $gates [expr {([llength $gates] + 7) / 8}]] {
    set deepest 0.0
    foreach entry [lindex $group 1] {
        set deepest [expr {max($deepest, [lindex $entry 3])}]
    }
    lappend groups [list $deepest {*}$group]
}
set segment [expr {50.0 * $dbu}]
set group_number 0
foreach group [lsort -real -decreasing -index 0 $groups] {
    lassign $group deepest centre members
    lassign $centre gx gy
    set best -1
    set best_estimate 0
    set index 0
    foreach tap $taps {
        lassign $tap net tx ty arrival count
        if {$count < 3} {
            set estimate [expr {$arrival + 25.0 + 30.0 * ceil((abs($tx - $gx) + abs($ty - $gy)) / $segment)}]
            if {$best < 0 || $estimate < $best_estimate} {
                set best $index
                set best_estimate $estimate
            }
        }
        incr index
    }
    lassign [lindex $taps $best] net tx ty arrival count
    lset taps $best 4 [expr {$count + 1}]
    set steps [expr {1 + int(ceil((abs($tx - $gx) + abs($ty - $gy)) / $segment))}]
    set line [buffer_chain $strong_master gate_tap_$group_number $steps [$block findNet $net] \
        $tx [expr {$ty + int(0.27 * $dbu)}] $gx $gy]
    foreach entry $members {
        [[lindex $entry 0] findITerm CLK] connect $line
    }
    puts [format "dmap: %d gates, deepest %.1f ps, tapped from %s (%.1f ps) by %d buffers" \
        [llength $members] $deepest $net $arrival $steps]
    incr group_number
}
global_connect
detailed_placement
estimate_parasitics -placement

# Slow clock nets
# Some subtrees under clock gates drive 9 to 14 leaf buffers over 45 um, at
# up to 78 ps of slew at SS once the dummy loads are gone (run r18). The
# driver of every clock net that a load sees at more than 50 ps becomes a
# BUFx24. This runs before calibration, since the larger inputs make the
# nets above them slower.
set largest_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_SL]
set upsized 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![string match BUF* $name] || $name eq [$largest_master getName]} continue
    set out [[$inst findITerm Y] getNet]
    if {$out eq "NULL" || [$out getSigType] ne "CLOCK"} continue
    if {[llength [slow_loads $out 50.0]]} {
        $inst swapMaster $largest_master
        incr upsized
    }
}
puts "dmap: $upsized clock buffers on slow nets upsized to BUFx24"
global_connect
detailed_placement
estimate_parasitics -placement

# Calibration
# Gates whose flops come early against the target get delay buffers in
# front of their clock pin, in two passes. The later gates can't be made
# earlier, so the target is 45 ps before the latest gate's mean arrival,
# which leaves room for the spread within a gate and within a leaf. The
# 70th percentile of the gates' means left 111 ps of skew when the latest
# gate stood 68 ps above it (run r14).
# The ungated flops' leaf buffers and the SRAM buffers then get delay
# buffers to the same target: each leaf by its own flops' mean, but never
# so many that its latest flop passes the latest gated flop, and each SRAM
# by its own arrival. One count for every leaf left the combiner registers
# among the banks 8 ps above every gated flop (run r18). A BUFx4f in a
# chain adds about 20 ps at SS in front of a gate, 15 ps in front of a leaf
# buffer and up to 40 ps in front of an SRAM buffer (run r14), so the SRAMs
# round down.
set arrivals [core_flop_arrivals]
set means {}
dict for {gate values} $arrivals {
    if {$gate ne ""} {
        lappend means [mean $values]
    }
}
set means [lsort -real $means]
set target [expr {max([lindex $means end] - 45.0, [median $means])}]
puts [format "dmap: gated flops arrive %.1f to %.1f ps on average by gate, target %.1f ps" \
    [lindex $means 0] [lindex $means end] $target]
set delay_number 0
foreach pass {1 2} {
    set added 0
    dict for {gate values} $arrivals {
        if {$gate eq ""} continue
        set count [expr {int(round(($target - [mean $values]) / 20.0))}]
        if {$count <= 0} continue
        delay_pin [[$block findInst $gate] findITerm CLK] gate_delay_$delay_number $count
        incr delay_number
        incr added $count
    }
    global_connect
    detailed_placement
    estimate_parasitics -placement
    set arrivals [core_flop_arrivals]
    puts "dmap: calibration pass $pass, $added delay buffers at clock gates"
}

set ceiling 0.0
dict for {gate values} $arrivals {
    if {$gate eq ""} continue
    set ceiling [expr {max($ceiling, [tcl::mathfunc::max {*}$values])}]
}
set leaves 0
set total 0
foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set out [[$inst findITerm Y] getNet]
    if {$out eq "NULL" || [$out getSigType] ne "CLOCK" || ![on_core_tree $out]} continue
    set flop_arrivals {}
    foreach term [$out getITerms] {
        if {[$term isInputSignal] && [regexp {^(SDFH|DFFHQN)} [[[$term getInst] getMaster] getName]]} {
            lappend flop_arrivals [late_arrival [[$term getInst] getName]/CLK]
        }
    }
    if {![llength $flop_arrivals]} continue
    set count [expr {int(round(($target - [mean $flop_arrivals]) / 15.0))}]
    set room [expr {int(floor(($ceiling - [tcl::mathfunc::max {*}$flop_arrivals]) / 15.0))}]
    set count [expr {min($count, $room)}]
    if {$count <= 0} continue
    delay_pin [$inst findITerm A] leaf_delay_$leaves $count
    incr leaves
    incr total $count
}
puts "dmap: $leaves ungated leaf buffers delayed, $total buffers, ceiling [format %.1f $ceiling] ps"
global_connect
detailed_placement
estimate_parasitics -placement

set added 0
foreach pair $::sram_clock_pins {
    set inst_name [lindex $pair 0]
    set count [expr {int(floor(($target - [late_arrival $inst_name/clk]) / 20.0))}]
    if {$count <= 0} continue
    set number [lsearch -exact -index 0 $::sram_clock_pins $inst_name]
    delay_pin [[$block findInst sram_clock_buffer_$number] findITerm A] sram_delay_$number $count
    incr added $count
}
puts "dmap: $added delay buffers at SRAM clock buffers"
global_connect
detailed_placement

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

# Repair against the propagated clocks, then legalise what repair moved.
# The placement estimate here reads setup up to 34 ps and hold up to 22 ps
# more optimistic than sign-off's extraction on the 95th percentile of the
# worst paths (run r13), and global routing repairs again after it.
set ::env(SETUP_SLACK_MARGIN) 35
set ::env(HOLD_SLACK_MARGIN) 22
# The resizer counts one pass per endpoint that it repairs and checks the
# limit only between sweeps. The stage starts with about 12,000 hold
# endpoints, so the default limit of 10,000 allowed one sweep (run r16).
repair_timing_helper -max_passes 100000
detailed_placement
