# a link's pins in one direction, its clock in the middle of its data
proc link_group {link direction} {
  set names {}
  for {set bit 31} {$bit >= 16} {incr bit -1} {
    lappend names "${link}_${direction}_data\[$bit\]"
  }
  lappend names ${link}_${direction}_clk
  for {set bit 15} {$bit >= 0} {incr bit -1} {
    lappend names "${link}_${direction}_data\[$bit\]"
  }
  lappend names ${link}_${direction}_valid ${link}_${direction}_full
  return $names
}

proc place_pin_row {names edge first step} {
  global die_width die_height
  set offset $first
  foreach name $names {
    switch $edge {
      north { place_pin -pin_name $name -layer M5 -location [list $offset $die_height] -force_to_die_boundary }
      south { place_pin -pin_name $name -layer M5 -location [list $offset 0] -force_to_die_boundary }
      outer { place_pin -pin_name $name -layer M4 -location [list 0 $offset] -force_to_die_boundary }
      spine { place_pin -pin_name $name -layer M4 -location [list $die_width $offset] -force_to_die_boundary }
    }
    set offset [expr {$offset + $step}]
  }
}

# north and south
# A north pin stands at the x of the south pin that it meets in the tile above: north rx over south
# tx, north tx over south rx. Both rows are centred on the core, and the south row's wires cross
# the memories on M5, which the memories leave free.
set vertical_pitch 0.192
set north_names [concat [link_group north_net1 rx] [link_group north_net1 tx] [link_group north_net2 rx] [link_group north_net2 tx]]
set south_names [concat [link_group south_net1 tx] [link_group south_net1 rx] [link_group south_net2 tx] [link_group south_net2 rx]]
set row_length [expr {[llength $north_names] * $vertical_pitch}]
set row_first [expr {0.012 + [snap [expr {($core_left + $core_right - $row_length) / 2 - 0.012}] 0.048]}]
place_pin_row $north_names north $row_first $vertical_pitch
place_pin_row $south_names south $row_first $vertical_pitch

# outer, centred on the edge north of the memories
set horizontal_pitch 0.096
set outer_names [concat [link_group outer_net1 rx] [link_group outer_net1 tx] [link_group outer_net2 rx] [link_group outer_net2 tx]]
set outer_length [expr {[llength $outer_names] * $horizontal_pitch}]
set gap_middle [expr {($macro_y + $macro_height + $core_top) / 2}]
place_pin_row $outer_names outer [expr {0.012 + [snap [expr {$gap_middle - $outer_length / 2 - 0.012}] 0.048]}] $horizontal_pitch

# spine, between the FIFOs, with the clock, reset, load and scan pins in the middle
set control_names {test_mode scan_en scan_in[0] scan_in[1] rst_n clk load loading halted scan_out[0] scan_out[1]}
set spine_names [concat [link_group spine_net2 rx] [link_group spine_net2 tx] $control_names [link_group spine_net1 tx] [link_group spine_net1 rx]]
set spine_length [expr {[llength $spine_names] * $horizontal_pitch}]
place_pin_row $spine_names spine [expr {0.012 + [snap [expr {$middle - $spine_length / 2 - 0.012}] 0.048]}] $horizontal_pitch
