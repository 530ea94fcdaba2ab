source flow/common/kit.tcl
source flow/common/lefs.tcl
source flow/common/libraries.tcl
source flow/common/rc.tcl

read_verilog $::env(BUILD)/synth.v
link_design $::env(LEVEL_TOP)

# outline
# 1148 sites by 350 rows (61.992 x 94.5 um), core inset by 18 sites and 4 rows
# Four rows of this height and three 4 um channels fill a 400 um cluster inside its 5 um ring.
set site_width 0.054
set row_height 0.27
set die_width [expr {1148 * $site_width}]
set die_height [expr {350 * $row_height}]
set core_left [expr {18 * $site_width}]
set core_bottom [expr {4 * $row_height}]
set core_right [expr {$die_width - $core_left}]
set core_top [expr {$die_height - $core_bottom}]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source flow/common/tracks.tcl

source flow/tile/macros.tcl
source flow/tile/pins.tcl

# well taps, with endcaps at every row end and beside the macros
# Row pieces under 5 um are dropped, which empties the bank channel of rows.
tapcell -distance 24 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x 1.0 -halo_width_y 1.0 -row_min_width 5.0

source flow/tile/scan_swap.tcl

# the constraints name registers, so they are read once the flops are rebuilt
read_sdc $::env(LEVEL_SDC)

report_design_area
write_db $::env(BUILD)/floorplan.odb
write_def $::env(BUILD)/floorplan.def
