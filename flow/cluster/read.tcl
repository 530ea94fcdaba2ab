source flow/common/kit.tcl
source flow/common/lefs.tcl
read_lef $::env(TILE_LEF)

source flow/common/libraries.tcl
read_liberty -corner [lindex $corners 0] $::env(TILE_LIB)
