source flow/cluster/read.tcl
read_db $::env(BUILD)/final.odb
source flow/common/rc.tcl
set corner [lindex $corners 0]
set views $::env(VIEWS)
file mkdir $views

# constraints without the port drivers
# The model would count an input's driving cell into every arc that starts there, which hides hold at the
# chip, so the views are written from a copy of the constraints without set_driving_cell.
set source [open $::env(LEVEL_SDC)]
set copy [open $views/views_func.sdc w]
foreach line [split [read $source] "\n"] {
  if {![string match "set_driving_cell*" [string trim $line]]} {
    puts $copy $line
  }
}
close $source
close $copy
read_spef $::env(BUILD)/final.spef
set ::clock_tree_built 1
read_sdc $views/views_func.sdc
set_propagated_clock [all_clocks]

# timing view
write_timing_model -corner $corner -library_name dspc_cluster_$corner $views/dspc_cluster_$corner.lib

# abstract, with every layer that the cluster uses blocked
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/dspc_cluster.lef
}
