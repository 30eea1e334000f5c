# Before the clock tree: the core_clk trunk, its taps, split clock gates and
# the SRAM clock pins
source $::env(DMAP_FLOW_DIR)/setup.tcl

# Leaf clock nets are routed on the signal layers and the trunk on M6 and M7
# (see route_pre.tcl), so clock wires are estimated with M5's resistance, not
# the platform's 51 ohm/um
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set side [outline_side]
set half [expr {$side / 2}]
set quarter [expr {$side / 4}]
set ::eighth [expr {$side / 8}]
set eighth $::eighth
set sixteenth [expr {$side / 16}]
set trunk_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_SL]
set leaf_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
set sram_buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]

# SRAMs and their halo, as boxes that no clock buffer may sit in
set ::keep_out {}
set halo [expr {int($::sram_halo * $dbu)}]
foreach inst [sram_banks] {
    set box [$inst getBBox]
    lappend ::keep_out [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}

# A point moved out of any SRAM keep-out, to the nearer of its east and
# west sides, since the banks stand in columns with channels between them
proc free_point {x y} {
    foreach box $::keep_out {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            set x [expr {($x - $x0 < $x1 - $x) ? $x0 - 1000 : $x1 + 1000}]
        }
    }
    return [list $x $y]
}

proc clock_buffer {master name input_net x y} {
    set block [ord::get_db_block]
    lassign [free_point [expr {int($x)}] [expr {int($y)}]] x y
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    if {$input_net ne ""} {
        [$buffer findITerm A] connect $input_net
    }
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $net
}

# Sinks of the port net
# Everything on core_clk comes off the port: 1,199 flops, 224 clock gates
# and the 16 SRAM clock pins on the release 1.1 netlist.
set port_net [$block findNet core_clk]
set flops {}
set gates {}
set srams {}
foreach term [$port_net getITerms] {
    if {![$term isInputSignal]} continue
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    if {$master eq $::sram_master} {
        lappend srams $inst
    } elseif {[string match ICG* $master]} {
        lappend gates $inst
    } elseif {[regexp {^(SDFH|DFFHQN)} $master]} {
        lappend flops $inst
    } else {
        error "core_clk drives [$inst getName] ($master), which is no flop, gate or SRAM"
    }
    $term disconnect
}
puts "dmap: core_clk drives [llength $flops] flops, [llength $gates] clock gates and [llength $srams] SRAMs"

# Places split in halves across their longer side until no group holds
# more than limit; points are {item x y}. Returns {{x y} points} per group.
proc place_groups {points limit} {
    if {[llength $points] <= $limit} {
        set sx 0
        set sy 0
        foreach point $points {
            incr sx [lindex $point 1]
            incr sy [lindex $point 2]
        }
        return [list [list [list [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]] $points]]
    }
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $points]
    set middle [expr {[llength $sorted] / 2}]
    return [concat [place_groups [lrange $sorted 0 [expr {$middle - 1}]] $limit] \
        [place_groups [lrange $sorted $middle end] $limit]]
}

# The tap of a point: the one whose square holds it
proc tap_of {x y} {
    return clock_tap_[expr {int($x / $::eighth)}]_[expr {int($y / $::eighth)}]
}

# Trunk
# From a BUFx24 at the pin a line runs north to the root at the inner
# corner, which is equally far from the centres of the three quarters. An
# H over each quarter ends at the centres of its four sub-quarters, 335 um
# of wire from the pin, where the branch buffers stand. The taps below them
# serve squares of an eighth of the box, so every gate hangs on the seventh
# buffer from the pin. From the root down, each buffer drives one part of the
# tree: a node buffer one half of a quarter's H, a centre buffer one arm.
# A buffer for both western quarters read 69.8 ps of slew at the far end on
# global routes (run r29), and one for half an H needed a twin, whose input
# wire then read 75.6 ps (run r30).
set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set row [expr {int(0.27 * $dbu)}]
set net [clock_buffer $trunk_master clock_pin_buffer $port_net $pin_x [expr {$::core_margin * $dbu + $row}]]
set net [clock_buffer $trunk_master clock_pin_repeater $net $pin_x $quarter]
set root_net [clock_buffer $trunk_master clock_root $net [expr {$half - 2 * $row}] [expr {$half - 2 * $row}]]

# Where an arm buffer stands: at the quarter's centre, or, where a bank
# covers the centre, halfway along the wire from its node to its branch
# point, going east or west first. The western quarters' centres lie in
# their bank groups, and free_point had moved their arm buffers 21 um west
# of the centre, which stretched the node nets and the eastern arms' nets to
# about 88 um; six of their clock pins read up to 62.9 ps of slew at SS on
# the routed block (run r34). Halfway, no trunk net is longer than a stage of
# the H (67 um), and the arms to the sub-quarters nearer the node carry half
# the wire of the others.
proc arm_point {cx cy node_x node_y bx by} {
    lassign [free_point [expr {int($cx)}] [expr {int($cy)}]] free_x
    if {$free_x == int($cx)} {
        return [list $cx $cy]
    }
    set run_x [expr {abs($bx - $node_x)}]
    set half_way [expr {($run_x + abs($by - $node_y)) / 2}]
    if {$half_way <= $run_x} {
        return [list [expr {$node_x + ($bx > $node_x ? $half_way : -$half_way)}] $node_y]
    }
    set rise [expr {$half_way - $run_x}]
    return [list $bx [expr {$node_y + ($by > $node_y ? $rise : -$rise)}]]
}

# One buffer at the node and one at the centre for each half of a quarter's
# H, and one for each of its four arms
set branches {}
foreach {quarter_name node_x node_y cx cy} [list \
        northwest $quarter $half $quarter [expr {3 * $quarter}] \
        southwest $quarter $half $quarter $quarter \
        southeast $half $quarter [expr {3 * $quarter}] $quarter] {
    set branch 0
    foreach dx {-1 1} side {west east} {
        set node_net [clock_buffer $trunk_master clock_node_${quarter_name}_$side $root_net \
            $node_x [expr {$node_y + ($dx + 1) / 2 * $row}]]
        foreach dy {-1 1} {
            set bx [expr {$cx + $dx * $eighth}]
            set by [expr {$cy + $dy * $eighth}]
            lassign [arm_point $cx $cy $node_x $node_y $bx $by] ax ay
            set centre_net [clock_buffer $trunk_master clock_${quarter_name}_arm_$branch $node_net \
                $ax [expr {$ay + $branch * $row}]]
            foreach tx {-1 1} {
                foreach ty {-1 1} {
                    set x [expr {$bx + $tx * $sixteenth}]
                    set y [expr {$by + $ty * $sixteenth}]
                    dict set branches [tap_of $x $y] [list $centre_net clock_${quarter_name}_$branch $bx $by]
                }
            }
            incr branch
        }
    }
}
puts "dmap: trunk to [dict size $branches] tap squares"

# Gates
# A gate whose flops lie in more than one tap square is split into one copy
# per square, and a copy of more than 32 flops again by place, each copy
# with the original's functional and test enables. Every gate sits at the
# centre of its flops, hangs on a tap directly and drives its flops itself.
# The tree builder put a root and a cluster buffer, 35 to 53 ps, under
# every gate that it was given. An ICGx1 in LVT takes 71 ps to drive 11.5 fF
# at SS, so the gates become the eight-fold SLVT gate (18 ps at 11.5 fF,
# 33 ps of transition at 23 fF), or the four-fold one for eight flops or
# fewer, whose clock pin loads the tap a third as much.
set gate_master [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_SL]
set small_gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]
set small_gate 8
set gate_size 32
set tap_loads [dict create]
set copies 0
foreach gate $gates {
    set gated_net [[$gate findITerm GCLK] getNet]
    set squares [dict create]
    foreach term [$gated_net getITerms] {
        if {![$term isInputSignal]} continue
        lassign [[$term getInst] getLocation] x y
        dict lappend squares [tap_of $x $y] [list $term $x $y]
    }
    if {![dict size $squares]} {
        error "clock gate [$gate getName] drives no flop"
    }
    set groups {}
    dict for {tap members} $squares {
        foreach group [place_groups $members $gate_size] {
            lappend groups [list $tap {*}$group]
        }
    }
    set groups [lsort -integer -decreasing -command {apply {{a b} {
        expr {[llength [lindex $a 2]] - [llength [lindex $b 2]]}}}} $groups]
    set number 0
    foreach group $groups {
        lassign $group tap centre members
        lassign $centre x y
        set master [expr {[llength $members] <= $small_gate ? $small_gate_master : $gate_master}]
        if {$number == 0} {
            set inst $gate
            $inst swapMaster $master
        } else {
            set inst [odb::dbInst_create $block $master "[$gate getName]_${tap}_$number"]
            foreach pin {ENA SE} {
                [$inst findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            set net [odb::dbNet_create $block "[$gate getName]_${tap}_${number}_clock"]
            $net setSigType CLOCK
            [$inst findITerm GCLK] connect $net
            foreach member $members {
                set term [lindex $member 0]
                $term disconnect
                $term connect $net
            }
            incr copies
        }
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        dict lappend tap_loads $tap [list [$inst findITerm CLK] $x $y]
        incr number
    }
}
puts "dmap: [llength $gates] clock gates, $copies copies added"

# Ungated flops
# The ungated flops of each tap square hang on a leaf buffer at their
# centre, whose net the tree builder expands. The leaf buffer stands in the
# place of a tap buffer, since the tree builder puts two levels below it
# where a gate drives its flops itself. Below a tap buffer these flops were
# the latest sinks, 366.0 ps at SS on global routes (run r29).
set branch_taps [dict create]
set square_flops [dict create]
foreach flop $flops {
    lassign [$flop getLocation] x y
    dict lappend square_flops [tap_of $x $y] $flop
}
set leaf_nets {}
dict for {tap members} $square_flops {
    set sx 0
    set sy 0
    foreach flop $members {
        lassign [$flop getLocation] x y
        incr sx $x
        incr sy $y
    }
    set x [expr {$sx / [llength $members]}]
    set y [expr {$sy / [llength $members]}]
    set leaf [odb::dbInst_create $block $leaf_master ${tap}_leaf]
    set net [odb::dbNet_create $block ${tap}_leaf_net]
    $net setSigType CLOCK
    [$leaf findITerm Y] connect $net
    foreach flop $members {
        [$flop findITerm CLK] connect $net
    }
    lassign [free_point $x $y] x y
    $leaf setLocation $x $y
    $leaf setPlacementStatus PLACED
    lappend leaf_nets $net
    dict lappend branch_taps [lrange [dict get $branches $tap] 1 3] \
        [list [$leaf findITerm A] $x $y [lindex [dict get $branches $tap] 0]]
}
puts "dmap: ungated flops under [llength $leaf_nets] leaf buffers"

# SRAM clock pins
# Each SRAM gets a buffer of its own beside its clock pin, so that it sits
# one level below its tap like a leaf buffer.
set ::sram_clock_pins {}
set sram_number 0
foreach sram $srams {
    set iterm [$sram findITerm clk]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set buffer [odb::dbInst_create $block $sram_buffer_master sram_clock_buffer_$sram_number]
    set net [odb::dbNet_create $block sram_clock_$sram_number]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    lappend ::sram_clock_pins [list [$sram getName] [$net getName]]
    lassign [free_point $x $y] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    dict lappend tap_loads [tap_of $x $y] [list [$buffer findITerm A] $x $y]
    incr sram_number
}

# Taps and branches
# A tap square's loads are split by place into clusters of at most six, and
# each cluster gets a tap buffer at its centre. The tap and leaf buffers
# under one sub-quarter are split again into groups of at most eight, and
# each group gets a branch buffer of its own at the sub-quarter's centre, so
# that every path keeps the same number of buffers however dense its squares
# are. Branch buffers at their groups' centres stretched the quarter's net
# to 82 ps of wire delay. One tap buffer under 80 gate clock pins passed the
# clock on 54 ps after the lightest, and one branch buffer under 45 tap
# buffers 50 ps after the lightest.
set cluster_size 6
set branch_size 8
set tap_count 0
dict for {tap loads} $tap_loads {
    set number 0
    foreach cluster [place_groups $loads $cluster_size] {
        lassign $cluster centre members
        lassign $centre x y
        set net [clock_buffer $trunk_master ${tap}_$number "" $x $y]
        foreach member $members {
            [lindex $member 0] connect $net
        }
        lassign [[$block findInst ${tap}_$number] getLocation] x y
        dict lappend branch_taps [lrange [dict get $branches $tap] 1 3] \
            [list [[$block findInst ${tap}_$number] findITerm A] $x $y [lindex [dict get $branches $tap] 0]]
        incr number
        incr tap_count
    }
}

# An arm under more than four branch buffers gets a second arm buffer
# beside the first, and each drives half of them. The eight branch buffers
# under one arm read 63.9 ps of slew at SS on the routed block, against
# 53.7 ps for the worst clock pin on global routes (run r32).
set arm_size 4
set branch_count 0
set second_arms 0
dict for {branch taps} $branch_taps {
    lassign $branch name x y
    set groups [place_groups $taps $branch_size]
    set arm_net [lindex $taps 0 3]
    set second_net $arm_net
    if {[llength $groups] > $arm_size} {
        set arm [[$arm_net getFirstOutput] getInst]
        lassign [$arm getLocation] arm_x arm_y
        set second_net [clock_buffer $trunk_master [$arm getName]_second \
            [[$arm findITerm A] getNet] $arm_x [expr {$arm_y + 4 * $row}]]
        incr second_arms
    }
    set number 0
    foreach group $groups {
        set members [lindex $group 1]
        set input_net $arm_net
        if {$number >= [llength $groups] / 2} {
            set input_net $second_net
        }
        set net [clock_buffer $trunk_master ${name}_$number $input_net $x [expr {$y + $number * $row}]]
        foreach member $members {
            [lindex $member 0] connect $net
        }
        incr number
        incr branch_count
    }
}
puts "dmap: $tap_count tap buffers in [dict size $tap_loads] tap squares, $branch_count branch buffers, $second_arms second arm buffers"

# Trunk wires
# Every trunk net above the taps is wired at three times the width on M6
# and M7, which cuts its resistance there to a third. The deck forbids an
# even multiple of the minimum width on M6 and M7 (M6.W.3 and M7.W.3), which
# twice the width broke on every trunk wire (run r32). The spacing stays at
# the default: at three times the width and twice the spacing, the global
# router dropped the rule from the nets of the arm buffers that stand
# stacked west of a bank in the northwest quarter (GRT-0273), and in
# clearing that overflow it moved the root's west wire to M4, where the
# western node buffers read 74.8 ps of slew at SS (run r33). On the placement
# estimate a 67 um stage spent 10 to 21 ps in the wire against 25 to 38 ps
# in its BUFx24. Every routing layer of the kit
# carries a rectangles-only rule, and at twice the width on M2 to M5 a trunk
# wire and the via that lands on it make an L: after 46 passes the detailed
# router still held 111 violations, 108 of them rectangles-only on trunk
# nets on M2 to M5 and none on M6 or M7 (first attempt of run r32).
create_ndr -name clock_trunk -width {M6:M7 *3}
set trunk_nets 0
foreach inst [$block getInsts] {
    if {![regexp {^clock_(pin|root|node|north|south)} [$inst getName]]} continue
    assign_ndr -ndr clock_trunk -net [[[$inst findITerm Y] getNet] getName]
    incr trunk_nets
}
puts "dmap: $trunk_nets trunk nets under the trunk rule"

# apb_clk pin buffer
# The tree builder put its root buffer 64.4 ps of slew away from the pin,
# behind the SDC's port driver, so the pin gets a BUFx24 of its own. It is
# held in place, since legalisation moved it 52 um from the pin, beyond the
# port registers packed along that edge, to 74.5 ps (run r30).
set apb_port_net [$block findNet apb_clk]
set apb_terms {}
foreach term [$apb_port_net getITerms] {
    if {[$term isInputSignal]} {
        lappend apb_terms $term
        $term disconnect
    }
}
set apb_pin [[lindex [[$block findBTerm apb_clk] getBPins] 0] getBBox]
set apb_net [clock_buffer $trunk_master apb_clock_pin_buffer $apb_port_net \
    [expr {([$apb_pin xMin] + [$apb_pin xMax]) / 2}] [expr {$::core_margin * $dbu + $row}]]
foreach term $apb_terms {
    $term connect $apb_net
}
set apb_buffer [$block findInst apb_clock_pin_buffer]
lassign [$apb_buffer getLocation] x y
foreach site_row [$block getRows] {
    set box [$site_row getBBox]
    if {$y < [$box yMin] || $y >= [$box yMax] || $x < [$box xMin] || $x >= [$box xMax]} continue
    lassign [$site_row getOrigin] origin_x origin_y
    set pitch [$site_row getSpacing]
    $apb_buffer setOrient [$site_row getOrient]
    $apb_buffer setLocation [expr {$origin_x + ($x - $origin_x) / $pitch * $pitch}] $origin_y
    break
}
$apb_buffer setPlacementStatus FIRM

# The tree builder makes only the leaf trees below the leaf buffers of the
# ungated flops, and the whole apb_clk tree with its gates. Without the
# list it would buffer the trunk again.
set leaf_trees [list [$apb_net getName]]
foreach net $leaf_nets {
    lappend leaf_trees [$net getName]
}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [[$inst findITerm CLK] getNet] eq $apb_net} {
        lappend leaf_trees [[[$inst findITerm GCLK] getNet] getName]
    }
}
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets [join $leaf_trees " "]]]
global_connect
puts "dmap: [llength $leaf_trees] nets for the tree builder"
