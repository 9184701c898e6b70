# QT_QPA_PLATFORM=offscreen openroad -gui -no_init -no_splash scripts/layout_image.tcl, with IMAGE_DB and IMAGE_PNG set,
# and IMAGE_LAYERS for the routing layers shown (M7 by default)
# doc/layout.png is drawn at the default 1600 px and reduced to 800 px (convert -resize 800x), because
# at 800 px the viewer leaves out cells smaller than a pixel.
read_db $::env(IMAGE_DB)
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]

gui::set_display_controls "Layers/*" visible false
foreach layer [expr {[info exists ::env(IMAGE_LAYERS)] ? $::env(IMAGE_LAYERS) : "M7"}] {
  gui::set_display_controls "Layers/$layer" visible true
}
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Blockages/*" visible true
gui::set_display_controls "Tracks/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true

set width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 1600}]
save_image -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] \
  -resolution [expr {[$die xMax] / double($dbu) / double($width)}] $::env(IMAGE_PNG)
exit
