# Every pin is placed by rule so that two abutted clusters meet pin for pin: a link pin on the west
# edge stands at the y of its partner on the east edge, a north pin at the x of its partner on the
# south edge, and each bus bit at the same x on both edges.

proc pin_centre {inst_name pin_name} {
  set box [[[[ord::get_db_block] findInst $inst_name] findITerm $pin_name] getBBox]
  list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc link_signals {} {
  set signals {}
  for {set bit 0} {$bit < 32} {incr bit} {
    lappend signals "data\[$bit\]"
  }
  concat $signals valid clk full
}

# links on the west and east edges, on M4 at the y of the tile pin
# A west rx pin meets the east tx pin of the cluster to its west, and the mirrored east tile has its
# rx pins where the west tile has them, so on the east edge each direction takes the other's rows
# and the ring wires jog between them.
for {set row 0} {$row < 4} {incr row} {
  foreach network {1 2} {
    foreach signal [link_signals] {
      foreach {direction other} {rx tx tx rx} {
        set y [lindex [pin_centre u_tile_w$row outer_net${network}_${direction}_$signal] 1]
        place_pin -pin_name west${row}_net${network}_${direction}_$signal -layer M4 -location [list 0 $y] -force_to_die_boundary
        set y [lindex [pin_centre u_tile_e$row outer_net${network}_${other}_$signal] 1]
        place_pin -pin_name east${row}_net${network}_${direction}_$signal -layer M4 -location [list $width $y] -force_to_die_boundary
      }
    }
  }
}

# links on the north and south edges, on M5 at the x of the tile pin
# The tile puts each north pin over the south pin that it meets, so these pins meet their partners
# in the clusters above and below.
foreach {column top_tile bottom_tile} {0 u_tile_w3 u_tile_w0 1 u_tile_e3 u_tile_e0} {
  foreach network {1 2} {
    foreach signal [link_signals] {
      foreach direction {rx tx} {
        set x [lindex [pin_centre $top_tile north_net${network}_${direction}_$signal] 0]
        place_pin -pin_name north${column}_net${network}_${direction}_$signal -layer M5 -location [list $x $height] -force_to_die_boundary
        set x [lindex [pin_centre $bottom_tile south_net${network}_${direction}_$signal] 0]
        place_pin -pin_name south${column}_net${network}_${direction}_$signal -layer M5 -location [list $x 0] -force_to_die_boundary
      }
    }
  }
}

# a bus's bits in order
proc bus_bits {name} {
  set bits {}
  for {set bit 0} {$bit < [llength [get_ports $name*]]} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# a row of pins along the north or south edge, alternately on M5 and M7, two tracks apart on each
# Each pin of the second list stands on the other edge at the x of its partner in the first.
proc pin_row {names partners edge first} {
  global height
  set x(M5) $first
  set x(M7) $first
  set index 0
  foreach name $names partner $partners {
    set layer [expr {$index % 2 ? "M7" : "M5"}]
    place_pin -pin_name $name -layer $layer -location [list $x($layer) [expr {$edge eq "north" ? $height : 0}]] -force_to_die_boundary
    if {$partner ne ""} {
      place_pin -pin_name $partner -layer $layer -location [list $x($layer) [expr {$edge eq "north" ? 0 : $height}]] -force_to_die_boundary
    }
    set x($layer) [expr {$x($layer) + ($layer eq "M5" ? 0.096 : 0.128)}]
    incr index
  }
}

# pass-through bus, southbound in the west lane of the spine and northbound in the east lane
# Each bit enters one edge at the x where it leaves the other, so the bus runs straight through a
# column of clusters.
set lane 18.5
set lane_margin 1.0
set west_lane [expr {$spine_left + $lane_margin}]
set east_lane [expr {$spine_right - $lane_margin - $lane}]
pin_row [bus_bits pass_south_in] [bus_bits pass_south_out] north $west_lane
pin_row [bus_bits pass_north_in] [bus_bits pass_north_out] south $east_lane

# stream, clocks, resets and scan on the south edge between the lanes
# The inbound stream stands on the west side, by the inbound buffer, and the outbound on the east.
set control {}
lappend control {*}[bus_bits scan_in] {*}[bus_bits s_axis_tdata] s_axis_tvalid s_axis_tready
lappend control test_mode scan_en rst_cluster_n clk_cluster clk_fabric rst_fabric_n
lappend control m_axis_tready m_axis_tvalid {*}[bus_bits m_axis_tdata] {*}[bus_bits scan_out]
pin_row $control {} south [expr {$west_lane + $lane + 0.5}]
