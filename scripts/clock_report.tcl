# Clock arrival of core_clk at the SRAMs and port registers at one corner, the data of the clock arrival report
# CHECK_DESIGN=6_final.odb CHECK_CORNER=slow REPORT_DATA=slow.tsv openroad -no_init -no_splash -exit scripts/clock_report.tcl

set root [file dirname [file dirname [file normalize [info script]]]]

source $root/scripts/check_setup.tcl
source $root/scripts/corner_liberty.tcl
source $root/scripts/clock_arrival.tcl

# Design and corner
report_data_file
set block [read_corner_design]
set sdc_file $root/constraints/dmap_func.sdc

# Timing at this corner alone
set parasitics [time_corner $block $lib_corner $sdc_file]

# Sinks and their leaves
set flop_pins [core_clock_flops]
set sram_pins [sram_clock_pins $block]
set port_pins [port_register_pins $flop_pins]
set tree [clock_network_pins core_clk]
if {![clock_tree_built $block]} {
    miss "sinks of core_clk sit on its port net, so the tree is missing or bypassed"
}
if {[llength $sram_pins] != 16} {
    miss "[llength $sram_pins] instances of $sram_master, not 16"
}

# Insertion and skew over every flop and SRAM
set sram_found [clock_arrivals $sram_pins]
set port_found [clock_arrivals $port_pins]
set range [clock_spread [concat [clock_arrivals $flop_pins] $sram_found]]
if {![llength $range]} {
    miss "no clock arrival measured at the flops and SRAMs"
    set range {0 0 - -}
}
lassign $range insertion skew early_pin late_pin
if {$insertion > $max_insertion} {
    miss [format "insertion %.1f ps is over %.0f ps" $insertion $max_insertion]
}
if {$skew > $max_skew} {
    miss [format "skew %.1f ps is over %.0f ps" $skew $max_skew]
}

# Data file, one tab-separated record a line
set channel [open $::env(REPORT_DATA) w]
puts $channel [join [list design $::env(CHECK_DESIGN)] \t]
puts $channel [join [list corner $corner $lib_corner] \t]
puts $channel [join [list parasitics $parasitics] \t]
puts $channel [join [list sinks [llength $flop_pins] [llength $sram_pins]] \t]
puts $channel [join [list insertion [format %.1f $insertion] $max_insertion $late_pin] \t]
puts $channel [join [list skew [format %.1f $skew] $max_skew $early_pin] \t]
foreach {kind found} [list sram $sram_found port $port_found] {
    foreach item $found {
        lassign $item name early late
        lassign [pin_place $name] x y
        set leaf [expr {[dict exists $tree $name] ? [dict get $tree $name] : ""}]
        set leaf_cell [expr {$leaf ne "" ? [get_property [get_cells $leaf] ref_name] : ""}]
        puts $channel [join [list $kind $name [format %.2f $x] [format %.2f $y] $leaf $leaf_cell \
            [format %.1f $early] [format %.1f $late]] \t]
    }
}
foreach text $misses {
    puts $channel [join [list miss $text] \t]
}
puts $channel end
close $channel

puts [format "Clock insertion at %s: %.1f ps, skew %.1f ps, over %d flops and %d SRAMs" \
    $corner $insertion $skew [llength $flop_pins] [llength $sram_pins]]
if {[llength $misses]} {
    puts "CLOCK REPORT FAIL at $corner: [llength $misses] misses"
    exit 1
}
puts "CLOCK REPORT PASS at $corner"
exit 0
