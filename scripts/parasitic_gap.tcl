# Endpoint slacks and arrivals of dmap under one view of libraries and parasitics
#
# GAP_DESIGN=.../6_final.odb GAP_CORNER=SS GAP_SIDE=max GAP_SPEF=.../SS.spef \
#   GAP_SEQ_DIR=.../liberty/opt/orfs/flow/platforms/asap7/lib/NLDM GAP_OUT=dir/a_SS \
#   openroad -no_init -no_splash -threads 1 -exit scripts/parasitic_gap.tcl
#
# GAP_SEQ_DIR gives sign-off's libraries, else the flow's are read. Without
# GAP_SPEF the parasitics come from the global routes, or from the placement
# with GAP_ESTIMATE=placement. GAP_ENDPOINTS reuses the .ends list of an
# earlier run. A missing input, endpoint or startpoint exits with 1 (tried
# with an endpoint name that is not in the design).

proc fail {text} {
    puts "ERROR: $text"
    exit 1
}
proc need {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
    return $::env($name)
}
proc given {name} {
    expr {[info exists ::env($name)] ? $::env($name) : ""}
}
proc ps {seconds} {
    format %.3f [expr {$seconds * 1e12}]
}

set root [file dirname [file dirname [file normalize [info script]]]]
set design [need GAP_DESIGN]
set corner [need GAP_CORNER]
set side [need GAP_SIDE]
set out [need GAP_OUT]
set spef [given GAP_SPEF]
set seq_dir [given GAP_SEQ_DIR]
set ends_file [given GAP_ENDPOINTS]
set count [expr {[given GAP_COUNT] eq "" ? 100 : [given GAP_COUNT]}]
if {$corner ni {SS TT FF}} { fail "GAP_CORNER is $corner, not SS, TT or FF" }
if {$side ni {max min}} { fail "GAP_SIDE is $side, not max or min" }
foreach file [list $design $spef $ends_file] {
    if {$file ne "" && ![file exists $file]} { fail "no file $file" }
}

# Libraries
suppress_message STA 1212
if {$seq_dir eq ""} {
    source $root/scripts/corner_liberty.tcl
    read_corner_liberty $corner
    set libraries "flow (LVT, SLVT, SRAM)"
} else {
    set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
    foreach vt {RVT LVT SLVT} {
        foreach name [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz] {
            read_liberty $lib_dir/asap7sc7p5t_$name
        }
        set seq $seq_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
        if {![file exists $seq]} { fail "no file $seq" }
        read_liberty $seq
    }
    read_liberty $lib_dir/fakeram_256x64.lib
    set libraries "sign-off (RVT, LVT, SLVT, own SEQ, SRAM)"
}
read_db $design
set block [ord::get_db_block]

# Netlist size without fill, taps and antenna diodes
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_ANTENNACELL ENDCAP}} continue
    incr cells
}

# Parasitics
# The SDC measures the tree for its port delays, so the parasitics are in
# place before it is read, and read again after it, as sign-off does.
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
proc load_parasitics {} {
    if {$::spef ne ""} {
        read_spef $::spef
        return "SPEF $::spef"
    }
    if {[given GAP_ESTIMATE] eq "placement"} {
        set_wire_rc -clock -layer M5
        estimate_parasitics -placement
        return "placement estimate"
    }
    if {![grt::have_routes]} { fail "$::design holds no global routes" }
    set_wire_rc -clock -layer M5
    estimate_parasitics -global_routing
    return "global-route estimate"
}
load_parasitics

# Constraints
set ::clock_tree_built 1
source $root/constraints/dmap_func.sdc
set_propagated_clock [all_clocks]
if {$seq_dir ne ""} {
    sta::set_analysis_type_cmd on_chip_variation
    sta::set_recovery_removal_checks_enabled 1
    sta::set_gated_clk_checks_enabled 1
}
set parasitics [load_parasitics]
puts "dmap: $design, $cells cells, corner $corner, libraries $libraries, $parasitics"

# Endpoints
# Each line holds the endpoint pin and the startpoint (an instance or a port)
# of its worst path in the run that chose it.
set worst [sta::worst_slack_cmd $side]
puts "dmap: worst $side slack [ps $worst] ps"
set ends {}
if {$ends_file eq ""} {
    set found [sta::find_timing_paths -path_delay $side -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
    set found [lsort -command {apply {{a b} {expr {[$a slack] < [$b slack] ? -1 : [$a slack] > [$b slack]}}}} $found]
    set seen {}
    foreach end $found {
        set end_name [get_full_name [$end pin]]
        if {[dict exists $seen $end_name]} continue
        dict set seen $end_name 1
        if {[dict size $seen] > $count} break
        set start [get_property $end startpoint]
        if {[$start is_top_level_port]} {
            set start_name [get_full_name $start]
        } else {
            set start_name [get_full_name [$start instance]]
        }
        lappend ends [list $end_name $start_name]
    }
    set channel [open $out.ends w]
    foreach pair $ends { puts $channel [join $pair \t] }
    close $channel
} else {
    set channel [open $ends_file]
    foreach line [split [string trim [read $channel]] \n] { lappend ends [split $line \t] }
    close $channel
}
if {[llength $ends] == 0} { fail "no endpoints" }

# Slacks and arrivals
# Each endpoint gets its worst path from any startpoint and the path from
# the listed startpoint, whose report goes to the .rpt file.
set table [open $out.tsv w]
puts $table [join {endpoint startpoint worst_start worst_slack slack data_arrival capture_clock role} \t]
file delete $out.rpt
foreach pair $ends {
    lassign $pair end_name start_name
    set end_pin [get_pins -quiet $end_name]
    if {$end_pin eq ""} { set end_pin [get_ports -quiet $end_name] }
    if {$end_pin eq ""} { fail "no endpoint $end_name in $design" }
    set from [get_cells -quiet $start_name]
    if {$from eq ""} { set from [get_ports -quiet $start_name] }
    if {$from eq ""} { fail "no startpoint $start_name in $design" }

    # A search frees the paths of the one before it, so each is read at once.
    set any [lindex [sta::find_timing_paths -path_delay $side -to $end_pin -group_path_count 1 -endpoint_path_count 1] 0]
    if {$any eq ""} { fail "no $side path to $end_name" }
    set any_start [get_property $any startpoint]
    set any_start [expr {[$any_start is_top_level_port] ? [get_full_name $any_start] : [get_full_name [$any_start instance]]}]
    set any_slack [$any slack]
    set path [lindex [sta::find_timing_paths -path_delay $side -from $from -to $end_pin -group_path_count 1 -endpoint_path_count 1] 0]
    if {$path eq ""} { fail "no $side path from $start_name to $end_name" }
    puts $table [join [list $end_name $start_name $any_start [ps $any_slack] [ps [$path slack]] \
        [ps [$path data_arrival_time]] [ps [$path target_clk_delay]] [$path check_role]] \t]
    report_checks -path_delay $side -from $from -to $end_pin -format full_clock_expanded \
        -fields {slew cap input_pins fanout} -digits 4 >> $out.rpt
}
close $table
puts "dmap: [llength $ends] endpoints written to $out.tsv"
