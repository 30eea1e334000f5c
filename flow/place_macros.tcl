source $::env(DMAP_FLOW_DIR)/setup.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set side [expr {double([outline_side]) / $dbu}]
set half [expr {$side / 2}]
set master [[ord::get_db] findMaster $::sram_master]
set width [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]

# Bank columns across the west leg. An SRAM's pins are all on its left edge,
# so the banks face each other in pairs: MY (pins east), channel, R0 (pins
# west), then the next pair back to back with it. The outer columns lie flush
# with the west edge and with the west leg's east side.
set channel [expr {($half - 4 * $width) / 2}]
if {$channel < 14.0 + 2 * $::sram_halo} {
    error [format "channels of %.1f um leave rows too short for taps" $channel]
}
set columns [list \
    [list 0.0 MY] \
    [list [expr {$width + $channel}] R0] \
    [list [expr {2 * $width + $channel}] MY] \
    [list [expr {3 * $width + 2 * $channel}] R0]]

# Rows: banks 0 to 7 in the northwest, flush with the core's north edge;
# banks 8 to 15 in the southwest, flush with its south edge. In each group the
# first four banks sit next to the band between the groups. The two banks of
# a column stand 1.08 um apart: abutted, the router could not reach the
# read-data pin on the outer bank's inner edge without an M4 spacing error
# against the other bank (run r11).
set bank_gap 1.08
set rows [list \
    [expr {$side - $::core_margin - 2 * $height - $bank_gap}] [expr {$side - $::core_margin - $height}] \
    [expr {$::core_margin + $height + $bank_gap}] $::core_margin]

# Mirrored banks are snapped by place_macro, so their pins stay on track
set bank 0
foreach inst [sram_banks] {
    set row [lindex $rows [expr {$bank / 4}]]
    lassign [lindex $columns [expr {$bank % 4}]] x orient
    place_macro -macro_name [$inst getName] -location [list $x $row] -orientation $orient
    $inst setPlacementStatus FIRM
    incr bank
}

# Channels: global placement may fill a third of each, so that the input
# muxes sit next to their pins and room is left for hold buffers. The blockage
# is also soft, so legalisation and repair may use the rest. create_blockage
# takes one or the other, so it is made in odb.
foreach group_bottom [list [lindex $rows 3] [lindex $rows 0]] {
    foreach pair_west [list $width [expr {3 * $width + $channel}]] {
        set blockage [odb::dbBlockage_create $block \
            [expr {round(($pair_west + $::sram_halo) * $dbu)}] \
            [expr {round($group_bottom * $dbu)}] \
            [expr {round(($pair_west + $channel - $::sram_halo) * $dbu)}] \
            [expr {round(($group_bottom + 2 * $height + $bank_gap) * $dbu)}]]
        $blockage setSoft
        $blockage setMaxDensity 33
    }
}
