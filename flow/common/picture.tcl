source [file dirname [info script]]/kit.tcl
source [file dirname [info script]]/lefs.tcl
read_def $::env(LAYOUT_DEF)

gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
save_image -resolution 0.05 $::env(PICTURE)
