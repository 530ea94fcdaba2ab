# corners named as the kit's Liberty files end, slow first
set corners SS
if {[info exists ::env(CORNERS)]} {
  set corners $::env(CORNERS)
}
define_corners {*}$corners
foreach corner $corners {
  foreach file [kit_libraries $corner] {
    read_liberty -corner $corner $file
  }
  foreach macro $macro_names {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
}
suppress_message STA 1212

set_dont_use $dont_use_cells
