source flow/common/kit.tcl
source flow/common/lefs.tcl
read_lef $::env(TILE_LEF)

source flow/common/libraries.tcl

# tile views, one for each corner, beside the slow one that synthesis reads
foreach corner $corners {
  read_liberty -corner $corner [regsub {_SS\.lib$} $::env(TILE_LIB) _$corner.lib]
}
