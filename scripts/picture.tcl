# Layout picture of a database: PICTURE_DB in, PICTURE_FILE (PNG) out.
# Run as: QT_QPA_PLATFORM=offscreen openroad -gui -no_splash scripts/picture.tcl
read_db $::env(PICTURE_DB)
set side [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] xMax]]

# Cells, macros, pins and blockages, without the supply grid
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Detailed view" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Misc/Scale bar" visible true

save_image -area [list -2 -2 [expr {$side + 2}] [expr {$side + 2}]] -width 400 $::env(PICTURE_FILE)
exit
