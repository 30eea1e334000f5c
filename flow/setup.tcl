# Shared by the flow's hook scripts. ORFS sources hooks inside a procedure,
# so everything here lives in the global namespace.

set ::sram_master fakeram_256x64

# Halo kept free of rows around every SRAM, in um
set ::sram_halo 2.16

# Core inset from the north- and south-facing die edges, in um: four rows
set ::core_margin 1.08

# The SRAM instances, ordered by bank number. The number is the last integer
# in the instance name (gen_bank[3].u_bank.u_ram, u_bank_3/u_ram and the like).
proc sram_banks {} {
    set numbered {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $::sram_master} continue
        set numbers [regexp -all -inline {[0-9]+} [$inst getName]]
        if {![llength $numbers]} {
            error "no bank number in [$inst getName]"
        }
        lappend numbered [list [lindex $numbers end] $inst]
    }
    set banks {}
    set expected 0
    foreach pair [lsort -integer -index 0 $numbered] {
        if {[lindex $pair 0] != $expected} {
            error "SRAM banks are not numbered 0 to 15: found bank [lindex $pair 0] in place of $expected"
        }
        lappend banks [lindex $pair 1]
        incr expected
    }
    if {$expected != 16} {
        error "expected 16 instances of $::sram_master, found $expected"
    }
    return $banks
}

# Scan twin of a flop master: DFFHQNx2_ASAP7_75t_L gives SDFHx2_ASAP7_75t_L.
# Empty for a cell that is no flop. SDFH has only QN, as DFFHQN has.
proc scan_twin {master_name} {
    if {[regexp {^DFFHQN(x[1-3])_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
        return SDFH${drive}_ASAP7_75t_$vt
    }
    if {[regexp {^SDFH} $master_name]} {
        return $master_name
    }
    if {[regexp {^(DFF|DHL|DLL|SDF)} $master_name]} {
        error "$master_name has no scan twin in this flow"
    }
    return ""
}

# The outline: the bounding box less its northeast quarter
proc outline_side {} {
    set die [[ord::get_db_block] getDieArea]
    return [expr {[$die xMax] - [$die xMin]}]
}

# The platform gives M8 and M9 no resistance, which stops the grid analysis
# (PSM-0021). Values from the kit's extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
