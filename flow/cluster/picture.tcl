source flow/common/kit.tcl
source flow/common/lefs.tcl
read_lef $::env(TILE_LEF)
read_def $::env(LAYOUT_DEF)

gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Regions" visible true

# the whole die, since a session without a window has no view to fit
set block [ord::get_db_block]
set die [$block getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$value / double([$block getDbUnitsPerMicron])}}]
save_image -resolution 0.2 -area $area $::env(PICTURE)
