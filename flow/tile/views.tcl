source flow/common/kit.tcl
source flow/common/libraries.tcl
read_db $::env(BUILD)/eco.odb
source flow/common/rc.tcl
set corner [lindex $corners 0]
set views $::env(BUILD)/views
file mkdir $views

# constraints without the port drivers
# The model would count an input's driving cell into every arc that starts there, so the view is written
# from a copy of the constraints without set_driving_cell.
set source [open $::env(LEVEL_SDC)]
set copy [open $views/views_func.sdc w]
foreach line [split [read $source] "\n"] {
  if {![string match "set_driving_cell*" [string trim $line]]} {
    puts $copy $line
  }
}
close $source
close $copy
read_spef $::env(BUILD)/eco.spef
set ::clock_tree_built 1
read_sdc $views/views_func.sdc
set_propagated_clock [all_clocks]

# the registers' mean clock arrival, at which the cluster aims each tile's clock pin
set file [open $views/dspc_tile_clock_$corner.tcl w]
puts $file "set tile_clock_mean($corner) [mean_clock_arrival clk $corner]"
close $file

write_timing_model -corner $corner -library_name dspc_tile_$corner $views/dspc_tile_$corner.lib

# the abstract blocks every layer that the tile uses
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/dspc_tile.lef
  write_db $::env(BUILD)/views.odb
}
