# -----------------------------------------------------------------------------
# layout_picture.tcl  Small picture of a placed or routed database
# -----------------------------------------------------------------------------
# Run as: QT_QPA_PLATFORM=offscreen openroad -no_init -exit scripts/layout_picture.tcl
# with PICTURE_ODB and PICTURE_PNG set in the environment. The picture is
# drawn inside gui::show, because the window must exist to render it.
if {![info exists ::picture_drawing]} {
  read_db $::env(PICTURE_ODB)
  set ::picture_drawing 1
  gui::show "source [info script]" false
} else {

# About 900 pixels across the die
set width      [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDX]]
set resolution [expr {$width / 900.0}]

gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Shape Types/*" visible true
# Routed wires are drawn only when PICTURE_ROUTING is 1
if {[info exists ::env(PICTURE_ROUTING)] && $::env(PICTURE_ROUTING) == 1} {
  gui::set_display_controls "Shape Types/Routing/*" visible true
} else {
  gui::set_display_controls "Shape Types/Routing/*" visible false
}
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Pins" visible true
gui::set_display_controls "Misc/Scale bar" visible true

save_image -resolution $resolution $::env(PICTURE_PNG)
}
