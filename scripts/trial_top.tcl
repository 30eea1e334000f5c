# Trial top of four dmap channels from the LEF abstract and the Liberty model of one corner
# TRIAL_CORNER=slow|fast VIEW_DIR=views openroad -no_init -no_splash -exit scripts/trial_top.tcl

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/scripts/view_timing.tcl

set misses {}
proc miss {text} {
    lappend ::misses $text
    puts "MISS: $text"
}

if {![info exists ::env(VIEW_DIR)] || $::env(VIEW_DIR) eq ""} {
    puts "ERROR: VIEW_DIR is not set"
    exit 2
}
set lib_corner [view_corner TRIAL_CORNER]
set corner $::env(TRIAL_CORNER)
lassign [view_models $::env(VIEW_DIR) $corner] model_lib early_lib

# Views only: abstract, model and the kit's Liberty for the port drivers
source $root/scripts/corner_liberty.tcl
read_corner_liberty $lib_corner
read_liberty -max $model_lib
read_liberty -min $early_lib
read_view_abstract $::env(VIEW_DIR)/dmap.lef
read_verilog $root/tests/cases/dmap_trial_top.v
link_design dmap_trial_top

# Placement
# The channels stand in a row under the row of LDPC decoders, so every notch
# must open to the north, where the decoder's input buffer reaches into it.
# R0 and MY do that and keep the M8 straps on the same rows. MX and R180
# turn the notch away from the decoder, and the quarter turns would put the
# M3 pins on vertical edges. MY also mirrors the M9 straps, which puts VSS
# 3.2 um east of VDD instead of west, so the four channels are placed R0 at
# a step of 280.8 um, 13 strap pitches of 21.6 um, 12.96 um apart.
# TRIAL_ORIENTS gives other orientations, to see the checks fail.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster dmap]
set side [expr {double([$master getWidth]) / $dbu}]
set half [expr {$side / 2}]
set strap_pitch 21.6
set step [expr {13 * $strap_pitch}]
set orients {R0 R0 R0 R0}
if {[info exists ::env(TRIAL_ORIENTS)] && $::env(TRIAL_ORIENTS) ne ""} {
    set orients $::env(TRIAL_ORIENTS)
}
set placements {}
foreach channel {0 1 2 3} orient $orients {
    if {$orient ni {R0 MY MX R180}} {
        puts "ERROR: orientation \"$orient\" of channel $channel is not R0, MY, MX or R180"
        exit 2
    }
    lappend placements u_dmap$channel $orient [expr {$channel * $step}]
}
set die_width [expr {3 * $step + $side}]
set die_height [expr {$side + 40.0}]
$block setDieArea [odb::new_Rect 0 0 [expr {round($die_width * $dbu)}] [expr {round($die_height * $dbu)}]]
foreach {name orient x} $placements {
    set inst [$block findInst $name]
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] 0
    $inst setPlacementStatus FIRM
}

# Layout checks
# Each instance's notch is the quarter of its box that no M1 blockage of the
# abstract covers. It must be a north quarter, and every LLR pin must sit on
# its floor.
proc box_um {box} {
    set values {}
    foreach value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        lappend values [expr {$value / double($::dbu)}]
    }
    return $values
}
proc covered {boxes x y} {
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            return 1
        }
    }
    return 0
}
proc place_box {box orient x y} {
    lassign $box x0 y0 x1 y1
    if {$orient in {MY R180}} {
        lassign [list [expr {$::side - $x1}] [expr {$::side - $x0}]] x0 x1
    }
    if {$orient in {MX R180}} {
        lassign [list [expr {$::side - $y1}] [expr {$::side - $y0}]] y0 y1
    }
    return [list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
}
set boxes {}
foreach {name orient x} $placements {
    set inst [$block findInst $name]
    set bbox [box_um [$inst getBBox]]
    lappend boxes $name $bbox
    lassign $bbox x0 y0 x1 y1
    set blockages {}
    foreach obstruction [$master getObstructions] {
        if {[[$obstruction getTechLayer] getName] ne "M1"} continue
        lappend blockages [place_box [box_um $obstruction] $orient $x0 $y0]
    }
    set free {}
    foreach {qx qy label} [list 0.25 0.25 southwest 0.75 0.25 southeast 0.25 0.75 northwest 0.75 0.75 northeast] {
        if {![covered $blockages [expr {$x0 + $qx * $side}] [expr {$y0 + $qy * $side}]]} {
            lappend free $label
        }
    }
    if {[llength $free] != 1 || ![string match north* [lindex $free 0]]} {
        miss "$name ($orient): free quarters $free, not one north quarter"
        continue
    }
    set notch_x0 [expr {[lindex $free 0] eq "northeast" ? $x0 + $half : $x0}]
    set notch_x1 [expr {$notch_x0 + $half}]
    set floor [expr {$y0 + $half}]
    set llr_pins 0
    foreach iterm [$inst getITerms] {
        set pin_name [[$iterm getMTerm] getName]
        if {![string match llr_* $pin_name]} continue
        lassign [box_um [$iterm getBBox]] px0 py0 px1 py1
        if {abs($py1 - $floor) > 0.001 || $px0 < $notch_x0 || $px1 > $notch_x1} {
            miss "$name/$pin_name at [format {%.3f %.3f} $px0 $py1] is not on the notch floor"
        }
        incr llr_pins
    }
    puts [format "%s %s: box %.2f %.2f %.2f %.2f, notch %s (%.2f to %.2f um), %d LLR pins on its floor" \
        $name $orient $x0 $y0 $x1 $y1 [lindex $free 0] $notch_x0 $notch_x1 $llr_pins]

    # M9 straps of each supply on the first channel's pitch
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} continue
        set net [$mterm getName]
        foreach mpin [$mterm getMPins] {
            foreach geometry [$mpin getGeometry] {
                if {[[$geometry getTechLayer] getName] ne "M9"} continue
                set strap_x [lindex [place_box [box_um $geometry] $orient $x0 $y0] 0]
                set phase [expr {fmod($strap_x + 1000 * $strap_pitch, $strap_pitch)}]
                if {![info exists strap_phase($net)]} {
                    set strap_phase($net) $phase
                }
                set off [expr {abs($phase - $strap_phase($net))}]
                if {$off > 0.001 && $off < $strap_pitch - 0.001} {
                    miss "$name: M9 strap of $net at [format %.3f $strap_x] um is [format %.2f $off] um off the pitch of u_dmap0"
                    break
                }
            }
        }
    }
}
foreach net [lsort [array names strap_phase]] {
    puts [format "M9 straps of %s at %.2f um on a %.1f um pitch" $net $strap_phase($net) $strap_pitch]
}
foreach {name bbox} $boxes {
    foreach {other other_bbox} $boxes {
        if {$name >= $other} continue
        lassign $bbox ax0 ay0 ax1 ay1
        lassign $other_bbox bx0 by0 bx1 by1
        if {min($ax1, $bx1) > max($ax0, $bx0) && min($ay1, $by1) > max($ay0, $by0)} {
            miss "$name and $other overlap"
        }
    }
}

# Timing with the port budgets
set_outside_latency $::env(VIEW_DIR) $corner
read_sdc $root/constraints/dmap_integration.sdc
set_propagated_clock [get_clocks {core_clk apb_clk}]
# A port whose model pin has no arc (an input that the block leaves unused)
# is not timed and is no miss
set channel [open $model_lib]
set model [read $channel]
close $channel
set no_arc {}
foreach {match pin body} [regexp -all -inline {pin\("([^"]+)"\) \{([^\}]*)\}} $model] {
    if {![string match *timing()* $body]} {
        lappend no_arc $pin
    }
}
set unused 0
set unconstrained 0
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in {core_clk apb_clk}} continue
    if {[regsub {^ch[0-3]_} $name "" pin] && $pin in $no_arc} {
        incr unused
        continue
    }
    if {[get_property $port slack_max] eq "INF" && [get_property $port slack_min] eq "INF"} {
        incr unconstrained
        if {$unconstrained <= 5} {
            puts "Unconstrained: $name"
        }
    }
}
puts "Ports without an arc in the model: $unused"
if {$unconstrained} {
    miss "$unconstrained ports are not timed"
}
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "Trial top at %s: worst setup slack %.1f ps, worst hold slack %.1f ps" $lib_corner $setup $hold]
foreach {label value} [list setup $setup hold $hold] {
    if {$value < 0} {
        miss "$label slack $value ps at $lib_corner"
    }
}
foreach channel {0 1 2 3} {
    set worst {}
    foreach side {max min} {
        set least {}
        foreach port [get_ports ch${channel}_*] {
            if {[regsub {^ch[0-3]_} [get_full_name $port] "" pin] && $pin in $no_arc} continue
            set slack [get_property $port slack_$side]
            if {$slack ne "INF" && ($least eq "" || $slack < [lindex $least 0])} {
                set least [list $slack [get_full_name $port]]
            }
        }
        lappend worst {*}$least
    }
    puts [format "  u_dmap%d ports: setup %.1f ps at %s, hold %.1f ps at %s" $channel {*}$worst]
}

if {[llength $misses]} {
    puts "TRIAL TOP FAIL: [llength $misses] misses at $lib_corner"
    exit 1
}
puts "TRIAL TOP PASS at $lib_corner"
