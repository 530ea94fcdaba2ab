source [file dirname [info script]]/kit.tcl
source [file dirname [info script]]/lefs.tcl
read_def $::env(LAYOUT_DEF)

gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false

# a session without a window has no view to fit, so the die is named
set block [ord::get_db_block]
set die [$block getDieArea]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set area [list [expr {[$die xMin] / $micron}] [expr {[$die yMin] / $micron}] [expr {[$die xMax] / $micron}] [expr {[$die yMax] / $micron}]]
set resolution 0.05
if {[info exists ::env(PICTURE_RESOLUTION)]} {
  set resolution $::env(PICTURE_RESOLUTION)
}
save_image -resolution $resolution -area $area $::env(PICTURE)
