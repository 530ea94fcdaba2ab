# links on the west and east edges, each beside its tile row
for {set row 0} {$row < 4} {incr row} {
  lassign [box_of u_tile_w$row] x0 bottom x1 top
  set_io_pin_constraint -pin_names [get_ports west${row}_*] -region left:$bottom-$top
  set_io_pin_constraint -pin_names [get_ports east${row}_*] -region right:$bottom-$top
}

# links on the north and south edges, over their tile columns
set west_column "[lindex [box_of u_tile_w0] 0]-$spine_left"
set east_column "$spine_right-[lindex [box_of u_tile_e0] 2]"
set_io_pin_constraint -pin_names [get_ports north0_*] -region top:$west_column
set_io_pin_constraint -pin_names [get_ports north1_*] -region top:$east_column
set_io_pin_constraint -pin_names [get_ports south0_*] -region bottom:$west_column
set_io_pin_constraint -pin_names [get_ports south1_*] -region bottom:$east_column

# pass-through bus, southbound in the west lane of the spine and northbound in the east lane
set lane 20.0
set west_lane "$spine_left-[expr {$spine_left + $lane}]"
set east_lane "[expr {$spine_right - $lane}]-$spine_right"
set_io_pin_constraint -pin_names [get_ports pass_south_in*] -region top:$spine_left-$spine_middle
set_io_pin_constraint -pin_names [get_ports pass_north_out*] -region top:$spine_middle-$spine_right
set_io_pin_constraint -pin_names [get_ports pass_south_out*] -region bottom:$west_lane
set_io_pin_constraint -pin_names [get_ports pass_north_in*] -region bottom:$east_lane

# stream, clocks, resets and scan between the lanes
set control [get_ports {clk_* rst_* test_mode scan_* s_axis_* m_axis_*}]
set_io_pin_constraint -pin_names $control -region bottom:[expr {$spine_left + $lane}]-[expr {$spine_right - $lane}]

place_pins -hor_layers M4 -ver_layers {M5 M7}
