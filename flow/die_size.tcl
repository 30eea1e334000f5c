source $::env(DMAP_FLOW_DIR)/setup.tcl

# Cell area once every flop has its scan twin
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
        set master [$db findMaster $twin]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# L area at the sizing utilization, and the square around it, which is 4/3
# of the L. The side is a multiple of 2.16 um, so that the inner corner falls
# on a row and on the M4 track grid.
set l_area [expr {($cell_area + $macro_area) * 100.0 / $::env(DIE_UTILIZATION)}]
set sized_side [expr {ceil(sqrt($l_area * 4.0 / 3.0) / 2.16) * 2.16}]
puts [format "Die: cells %.0f um2, SRAM %.0f um2, L %.0f um2 at %s%%, side %.2f um" \
    $cell_area $macro_area $l_area $::env(DIE_UTILIZATION) $sized_side]

# The outline is a locked limit since the RTL freeze, so a larger netlist
# fills the same square (the issue-stage repair would size it at 272.16 um).
set side [format %.3f [expr {min($sized_side, $::env(DIE_SIDE_LIMIT))}]]
set half [format %.3f [expr {$side / 2.0}]]
puts [format "Die: side %.2f um, L filled %.1f%% by cells and SRAMs" \
    $side [expr {($cell_area + $macro_area) * 100.0 / (0.75 * $side * $side)}]]

set outline [list 0 0 $side 0 $side $half $half $half $half $side 0 $side]
set ::env(DIE_AREA) $outline

# Rows keep clear of the east-west die edges. A rail on the die's edge gets
# no via to the straps, which cut off the bottom row and the row along the
# notch (run r08).
set margin $::core_margin
set ::env(CORE_AREA) [list \
    0 $margin $side $margin $side [expr {$half - $margin}] \
    $half [expr {$half - $margin}] $half [expr {$side - $margin}] \
    0 [expr {$side - $margin}]]
