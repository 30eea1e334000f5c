# Accumulate loop at SS and SRAM input hold at FF, the data of the timing notes
# CHECK_DESIGN=6_final.odb CHECK_CORNER=slow REPORT_DATA=slow.tsv openroad -no_init -no_splash -exit scripts/timing_notes.tcl

set root [file dirname [file dirname [file normalize [info script]]]]

source $root/scripts/check_setup.tcl
source $root/scripts/corner_liberty.tcl
source $root/scripts/clock_arrival.tcl

# Design and corner
report_data_file
set block [read_corner_design]

# Timing at this corner alone
set parasitics [time_corner $block $lib_corner $root/constraints/dmap_func.sdc]

# One reported path as a dict: slack, the clock edges, the points of the
# data path and of the capture clock, and the check's own terms. A line that
# is not understood is a miss, so a change of the report format shows.
proc path_report {args} {
    set shown [lmap arg $args {
        expr {[regexp {^_[0-9a-f]+_p_} $arg] ? "[get_full_name [lindex $arg 0]] ([llength $arg] pins)" : $arg}
    }]
    sta::redirect_string_begin
    report_checks {*}$args -format full_clock_expanded -fields {input_pins} -digits 2
    set text [sta::redirect_string_end]
    set path [dict create section launch launch {} capture {} edge {}]
    set number {(-?[0-9]+\.[0-9]+)}
    foreach line [split $text \n] {
        if {[regexp {^\s*$|^-+$|^\s+\(.*\)$|^(Startpoint|Endpoint|Path Group|Path Type):|^\s*Delay\s+Time\s+Description} $line]} {
            continue
        }
        if {[regexp "^\\s*$number\\s+$number\\s+(\\^|v)\\s+(\\S+)\\s+\\((\[^)\]+)\\)" $line -> delay time edge pin cell]} {
            set section [dict get $path section]
            dict lappend path $section [list $delay $time $pin $cell]
        } elseif {[regexp "^\\s*$number\\s+$number\\s+clock \\S+ \\((rise|fall) edge\\)" $line -> delay time]} {
            dict lappend path edge $time
        } elseif {[regexp "^\\s*$number\\s+$number\\s+clock source latency" $line]} {
        } elseif {[regexp "^\\s*$number\\s+$number\\s+data arrival time" $line -> arrival]} {
            dict set path arrival $arrival
            dict set path section capture
        } elseif {[dict get $path section] eq "launch"
                && [regexp "^\\s*$number\\s+data arrival time" $line -> arrival]} {
            dict set path arrival $arrival
            dict set path section capture
        } elseif {[regexp "^\\s*$number\\s+$number\\s+clock uncertainty" $line -> value]} {
            dict set path uncertainty $value
        } elseif {[regexp "^\\s*$number\\s+$number\\s+clock reconvergence pessimism" $line -> value]} {
            dict set path crpr $value
        } elseif {[regexp "^\\s*$number\\s+$number\\s+library (setup|hold) time" $line -> value]} {
            dict set path library $value
        } elseif {[regexp "^\\s*$number\\s+data required time" $line -> value]} {
            dict set path required $value
        } elseif {[regexp "^\\s*-?$number\\s+data arrival time" $line]} {
        } elseif {[regexp "^\\s*$number\\s+slack \\((MET|VIOLATED)\\)" $line -> value]} {
            dict set path slack $value
        } else {
            miss "unparsed line in a path report: [string trim $line]"
        }
    }
    foreach key {slack arrival required uncertainty crpr library} {
        if {![dict exists $path $key]} {
            miss "no $key in the path report of report_checks $shown"
            return {}
        }
    }
    if {[llength [dict get $path edge]] != 2 || ![llength [dict get $path launch]]
            || ![llength [dict get $path capture]]} {
        miss "no launch or capture clock in the path report of report_checks $shown"
        return {}
    }
    return $path
}

# Stages of a path: launch and capture clock arrival, the start's clock to
# output, the first wire, the rest to the end, the cells passed, start and
# end pins
proc path_stages {path} {
    set points [dict get $path launch]
    set start -1
    for {set i 0} {$i < [llength $points] - 1} {incr i} {
        set pin [get_pins -quiet [lindex $points $i 2]]
        if {[llength $pin] && [get_property $pin is_register_clock]} {
            set start $i
            break
        }
    }
    if {$start < 0 || $start + 2 >= [llength $points]} {
        miss "no register clock pin with a data path after it in a path to [lindex $points end 2]"
        return {}
    }
    lassign [lindex $points $start] - launch
    lassign [lindex $points [expr {$start + 1}]] clock_to_output - output_pin
    lassign [lindex $points [expr {$start + 2}]] first_wire first_time
    set cells 0
    foreach point [lrange $points [expr {$start + 2}] end] {
        set pin [get_pins -quiet [lindex $point 2]]
        if {[llength $pin] && [get_property $pin direction] eq "output"} {
            incr cells
        }
    }
    lassign [dict get $path edge] launch_edge capture_edge
    lassign [lindex [dict get $path capture] end] - capture
    set arrival [dict get $path arrival]
    return [list \
        [expr {$launch - $launch_edge}] $clock_to_output $first_wire [expr {$arrival - $first_time}] \
        $cells [expr {$capture - $capture_edge}] [dict get $path library] \
        [dict get $path uncertainty] [dict get $path crpr] [dict get $path slack] \
        $output_pin [lindex $points end 2]]
}

proc ps {value} {
    return [format %.1f $value]
}

# Banks in number order
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    if {![regexp {gen_bank\\?\[([0-9]+)\\?\]} [$inst getName] -> number]} {
        miss "SRAM [$inst getName] has no bank number in its name"
        continue
    }
    lappend banks [list $number [get_full_name [get_cells [$inst getName]]] [$inst getOrient]]
}
set banks [lsort -integer -index 0 $banks]
if {[llength $banks] != 16} {
    miss "[llength $banks] instances of $sram_master, not 16"
}

# Read registers of the accumulate stage, and the distance from each bank's
# read data to their middle
set read_registers [get_pins -quiet -hierarchical {u_combiner.acc_read_word[*]$_DFF_P_/D}]
if {[llength $read_registers] != 128} {
    miss "[llength $read_registers] read registers (acc_read_word), not 128"
}
proc middle {pins} {
    set sum_x 0.0
    set sum_y 0.0
    foreach pin $pins {
        lassign [pin_place [get_full_name $pin]] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $pins]
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}
lassign [middle $read_registers] register_x register_y

set channel [open $::env(REPORT_DATA) w]
puts $channel [join [list design $::env(CHECK_DESIGN)] \t]
puts $channel [join [list corner $corner $lib_corner] \t]
puts $channel [join [list parasitics $parasitics] \t]
puts $channel [join [list registers [format %.1f $register_x] [format %.1f $register_y]] \t]

foreach bank $banks {
    lassign $bank number ram orient
    lassign [middle [get_pins $ram/rd_out*]] x y
    set distance [expr {abs($x - $register_x) + abs($y - $register_y)}]
    puts $channel [join [list bank $number $ram $orient [format %.1f $x] [format %.1f $y] [format %.1f $distance]] \t]
}

# Read, flight and write-data cycles at SS: the worst setup path of each bank
if {$corner eq "slow"} {
    foreach bank $banks {
        lassign $bank number ram
        set groups [list \
            read [list -from [get_pins $ram/clk] -to $read_registers] \
            other [list -from [get_pins $ram/clk]] \
            flight [list -to [get_pins "$ram/addr_in* $ram/ce_in $ram/we_in"]] \
            write [list -to [get_pins $ram/wd_in*]]]
        foreach {kind selection} $groups {
            set path [path_report -path_delay max {*}$selection]
            if {![llength $path]} continue
            set stages [path_stages $path]
            if {![llength $stages]} continue
            set values [lmap value [lrange $stages 0 end-2] {
                expr {[string is integer $value] ? $value : [ps $value]}
            }]
            puts $channel [join [list $kind $number {*}$values {*}[lrange $stages end-1 end]] \t]
        }
    }
}

# Hold at FF on every address, data, write and enable input of every bank,
# the worst path of each bank, and the clock arrivals of the SRAM and of the
# flops that launch into it
if {$corner eq "fast"} {
    set measured 0
    foreach bank $banks {
        lassign $bank number ram
        foreach {group pattern} {address addr_in* data wd_in* write we_in enable ce_in} {
            set worst {}
            set count 0
            foreach pin [get_pins $ram/$pattern] {
                set slack [get_property $pin slack_min]
                if {$slack eq "" || ![string is double $slack] || abs($slack) > 1e6} {
                    miss "no hold slack at [get_full_name $pin]"
                    continue
                }
                incr count
                if {![llength $worst] || $slack < [lindex $worst 0]} {
                    set worst [list $slack [get_full_name $pin]]
                }
            }
            incr measured $count
            if {![llength $worst]} continue
            puts $channel [join [list hold $number $group $count [ps [lindex $worst 0]] [lindex $worst 1]] \t]
        }

        set inputs [get_pins "$ram/addr_in* $ram/wd_in* $ram/we_in $ram/ce_in"]
        set path [path_report -path_delay min -to $inputs]
        if {[llength $path]} {
            set stages [path_stages $path]
            if {[llength $stages]} {
                set values [lmap value [lrange $stages 0 end-2] {
                    expr {[string is integer $value] ? $value : [ps $value]}
                }]
                puts $channel [join [list worst $number {*}$values {*}[lrange $stages end-1 end]] \t]
            }
        }

        set launch_pins {}
        foreach pin [get_fanin -to $inputs -startpoints_only -flat] {
            if {[get_property $pin is_port]} {
                miss "port [get_full_name $pin] reaches bank $number without a register"
                continue
            }
            set cell [get_cells -of_objects $pin]
            foreach clock_pin [get_pins -of_objects $cell] {
                if {[get_property $clock_pin is_register_clock]} {
                    lappend launch_pins [get_full_name $clock_pin]
                }
            }
        }
        set launch_pins [lsort -unique $launch_pins]
        set launch_found [clock_arrivals $launch_pins]
        set sram_found [clock_arrivals [list $ram/clk]]
        if {![llength $launch_found] || ![llength $sram_found]} {
            miss "no clock arrivals at bank $number or at the flops that launch into it"
            continue
        }
        set early_values [lmap item $launch_found {lindex $item 1}]
        set late_values [lmap item $launch_found {lindex $item 2}]
        lassign [lindex $sram_found 0] - sram_early sram_late
        puts $channel [join [list arrival $number [llength $launch_found] \
            [ps [tcl::mathfunc::min {*}$early_values]] [ps [tcl::mathfunc::max {*}$early_values]] \
            [ps [tcl::mathfunc::min {*}$late_values]] [ps [tcl::mathfunc::max {*}$late_values]] \
            [ps $sram_early] [ps $sram_late]] \t]
    }
    if {$measured != 16 * 74} {
        miss "hold slack measured at $measured SRAM inputs, not [expr {16 * 74}]"
    }
}

foreach text $misses {
    puts $channel [join [list miss $text] \t]
}
puts $channel end
close $channel

if {[llength $misses]} {
    puts "TIMING NOTES FAIL at $corner: [llength $misses] misses"
    exit 1
}
puts "TIMING NOTES DATA at $corner written to $::env(REPORT_DATA)"
exit 0
