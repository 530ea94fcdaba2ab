# macro origins sit on the M4 track grid (pins) and the site grid
proc snap {value step} {
  expr {round($value / $step) * $step}
}
proc snap_down {value step} {
  expr {floor($value / $step + 1e-9) * $step}
}
proc snap_up {value step} {
  expr {ceil($value / $step - 1e-9) * $step}
}

proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [$inst getName]
    }
  }
  return [lsort $found]
}

set track_y 0.048
set bank_channel 6.048

# memories in one row along the south edge, which leaves the outer edge north of them to the outer link pins
set macro_y [snap_up $core_bottom $track_y]
set macro_height 42.0

# data banks: outer edge, pins facing each other across a channel
lassign [macros_of fakeram7_256x32] bank_outer bank_inner
set channel_left [expr {$core_left + 8.36}]
set channel_right [snap_up [expr {$channel_left + $bank_channel}] $site_width]
place_macro -macro_name $bank_outer -location [list $core_left $macro_y] -orientation MY
place_macro -macro_name $bank_inner -location [list $channel_right $macro_y] -orientation R0

# the channel carries both banks' pins and holds no cells
create_blockage -region [list $channel_left $macro_y $channel_right [expr {$macro_y + $macro_height}]]

# instruction memory: beside the inner bank, pins facing east to fetch
set imem [macros_of fakeram_256x64]
set imem_x [snap_up [expr {$channel_right + 8.36 + 1.08}] $site_width]
place_macro -macro_name $imem -location [list $imem_x $macro_y] -orientation MY

set imem_right [expr {$imem_x + 16.72}]

# its pins on the east edge are reached through a 3 um strip that the placer leaves free; the strip is
# soft, because the row ends beside the memory hold endcaps
create_blockage -soft -region [list $imem_right $macro_y [expr {$imem_right + 3.0}] [expr {$macro_y + $macro_height}]]

# the wires of the south pins over the memories turn east at the instruction memory's north-east
# corner, beside the memory's last pins, so the placer also leaves the cells out of a box there
set macro_top [expr {$macro_y + $macro_height}]
create_blockage -soft -region [list [expr {$imem_right - 8.0}] $macro_top [expr {$imem_right + 3.0}] [expr {$macro_top + 4.0}]]

# link FIFOs: spine edge, network 1 above the spine pins and network 2 below, pins facing west
set middle [expr {$die_height / 2}]
set fifo_x [snap_down [expr {$core_right - 6.08}] $site_width]
foreach fifo [macros_of fakeregfile_32x46] {
  if {[string match {g_network\[0\]*} [string map {\\ {}} $fifo]]} {
    set fifo_y [snap [expr {$middle + 9.0}] $track_y]
  } else {
    set fifo_y [snap [expr {$middle - 9.0 - 16.8}] $track_y]
  }
  place_macro -macro_name $fifo -location [list $fifo_x $fifo_y] -orientation R0
}

foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
