# Timing dmap by its views: the model's clock insertion and the LEF abstract

# Liberty corner of slow or fast, from the environment variable named
proc view_corner {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "ERROR: $name is not set"
        exit 2
    }
    switch -- $::env($name) {
        slow { return SS }
        fast { return FF }
    }
    puts "ERROR: $name is \"$::env($name)\", not slow or fast"
    exit 2
}

# Late and early models of the block at one corner
proc view_models {view_dir corner} {
    set models [list $view_dir/dmap_$corner.lib $view_dir/dmap_${corner}_early.lib]
    foreach file $models {
        if {![file exists $file]} {
            puts "ERROR: no model at $file"
            exit 2
        }
    }
    return $models
}

# Rising-edge insertion of a clock pin of the model, {min max} in ps, from
# its min and max clock tree path arcs
proc model_clock_tree {lib_file clock} {
    set channel [open $lib_file]
    set text [read $channel]
    close $channel
    set start [string first "pin(\"$clock\")" $text]
    if {$start < 0} {
        error "$lib_file has no pin $clock"
    }
    set next [string first "pin(" $text [expr {$start + 1}]]
    set body [string range $text $start [expr {$next < 0 ? "end" : $next - 1}]]
    set insertion {}
    foreach side {min max} {
        set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.eE+]+)"\)} $side]
        if {![regexp $pattern $body -> value]} {
            error "$lib_file has no ${side}_clock_tree_path rise on $clock"
        }
        lappend insertion $value
    }
    return $insertion
}

# The outside registers of the integration constraints run at the block's
# reference arrival, from the file that the views write at each corner
proc set_outside_latency {view_dir corner} {
    set reference_file $view_dir/dmap_${corner}_reference.tcl
    if {![file exists $reference_file]} {
        error "no reference arrivals at $reference_file"
    }
    array unset ::dmap_outside_latency
    uplevel #0 [list source $reference_file]
    foreach clock {core_clk apb_clk} {
        if {![info exists ::dmap_outside_latency($clock)]
            || ![string is double -strict $::dmap_outside_latency($clock)]} {
            error "$reference_file gives no reference arrival of $clock"
        }
        puts "Outside registers on $clock: latency $::dmap_outside_latency($clock) ps"
    }
}

# Technology and the abstract, no standard cell
proc read_view_abstract {lef_file} {
    if {![file exists $lef_file]} {
        error "no abstract at $lef_file"
    }
    read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
    read_lef $lef_file
}
