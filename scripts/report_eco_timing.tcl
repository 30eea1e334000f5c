# Timing of a routed dmap database at one corner on given parasitics, mode func
# TIMING_DB=6_final.odb TIMING_SPEF=SS.spef TIMING_CORNER=slow openroad -no_init -no_splash -exit scripts/report_eco_timing.tcl

set root [file dirname [file dirname [file normalize [info script]]]]
foreach name {TIMING_DB TIMING_SPEF TIMING_CORNER} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "ERROR: $name is not set"
        exit 2
    }
}
foreach name {TIMING_DB TIMING_SPEF} {
    if {![file exists $::env($name)]} {
        puts "ERROR: $name names no file ($::env($name))"
        exit 2
    }
}
switch -- $::env(TIMING_CORNER) {
    slow { set lib_corner SS }
    fast { set lib_corner FF }
    default {
        puts "ERROR: TIMING_CORNER is \"$::env(TIMING_CORNER)\", not slow or fast"
        exit 2
    }
}

source $root/scripts/corner_liberty.tcl
read_corner_liberty $lib_corner
read_db $::env(TIMING_DB)
read_spef $::env(TIMING_SPEF)
set ::clock_tree_built 1
read_sdc $root/constraints/dmap_func.sdc
set_propagated_clock [all_clocks]
puts "Design: $::env(TIMING_DB), corner $::env(TIMING_CORNER) ($lib_corner), parasitics $::env(TIMING_SPEF)"

# Setup at SS, hold at FF
if {$lib_corner eq "SS"} {
    report_worst_slack -max -digits 4
    report_tns -max -digits 4
    puts "setup violators: [llength [sta::find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]"
    report_checks -path_delay max -to [get_pins {u_combiner.u_release.pointer\[15\]$_SDFF_PP0_/D}] -digits 4 -format full_clock_expanded
} else {
    report_worst_slack -min -digits 4
    report_tns -min -digits 4
    puts "hold violators: [llength [sta::find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]"
}

# Electrical limits
report_check_types -max_slew -max_capacitance -max_fanout -violators
