# Before the clock tree: wire estimate and SRAM clock pins
source $::env(DMAP_FLOW_DIR)/setup.tcl

# The tree is routed on M4 to M7 (see route_pre.tcl), so clock wires are
# estimated with M5's resistance, not the platform's 51 ohm/um
set_wire_rc -clock -layer M5

# The tree builder puts macro clock pins on a tree of their own, balanced
# apart from the registers. Each SRAM's clock pin is taken off the root net
# here and hung on the register tree after it is built (clock.tcl), so that
# an SRAM is clocked with the flops around it.
set ::sram_clock_pins {}
foreach inst [sram_banks] {
    set iterm [$inst findITerm clk]
    set net [$iterm getNet]
    if {$net eq "NULL" || $net eq ""} {
        error "[$inst getName]/clk is not connected"
    }
    lappend ::sram_clock_pins [list [$inst getName] [$net getName]]
    $iterm disconnect
}

# The flops that the root nets drive directly: after the tree each sits on
# a leaf net of the register tree
set ::sram_root_flops [dict create]
foreach pair $::sram_clock_pins {
    set net_name [lindex $pair 1]
    if {[dict exists $::sram_root_flops $net_name]} continue
    set flops {}
    foreach iterm [[[ord::get_db_block] findNet $net_name] getITerms] {
        set inst [$iterm getInst]
        if {[regexp {^(SDFH|DFFHQN)} [[$inst getMaster] getName]]} {
            lappend flops [$inst getName]
        }
    }
    if {![llength $flops]} {
        error "root net $net_name drives no flop to hang the SRAMs on"
    }
    dict set ::sram_root_flops $net_name $flops
}
puts "dmap: [llength $::sram_clock_pins] SRAM clock pins taken off the root before the tree"
