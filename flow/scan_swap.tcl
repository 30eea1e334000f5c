source $::env(DMAP_FLOW_DIR)/setup.tcl

# Every flop becomes its scan twin. The flow's scan_replace fails on ASAP7,
# and swapMaster refuses a master with more pins, so each flop is rebuilt:
# same name and nets, SE on scan_en, SI left open until the chains are
# stitched after global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    error "scan_en drives nothing"
}

set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    set twin [scan_twin $master_name]
    if {$twin eq "" || $twin eq $master_name} continue

    set name [$inst getName]
    set scan_flop [odb::dbInst_create $block [$db findMaster $twin] "${name}_scan"]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        [$scan_flop findITerm [[$iterm getMTerm] getName]] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst
    $scan_flop rename $name
    incr swapped
}
puts "Scan swap: $swapped flops"
