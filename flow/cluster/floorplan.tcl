source flow/cluster/read.tcl
read_verilog $::env(BUILD)/synth.v
link_design dspc_cluster
read_sdc $::env(LEVEL_SDC)

set db [ord::get_db]
set block [ord::get_db_block]
proc microns {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# outline
set tile [$db findMaster dspc_tile]
set tile_width [microns [$tile getWidth]]
set tile_height [microns [$tile getHeight]]
set site_width 0.054
set row_height 0.270

# the outline is the tiles, their ring and channels and the least spine that carries the bus and the
# gateway's wires, rounded up to the 50 um bump pitch, so that every copy in the chip sees the same bumps
set ring 5.0
set channel 4.0
set least_spine 66.0
set bump_pitch 50.0
set height [expr {ceil((2 * $ring + 4 * $tile_height + 3 * $channel) / $bump_pitch - 1e-6) * $bump_pitch}]
set width [expr {ceil((2 * ($ring + $tile_width) + $least_spine) / $bump_pitch - 1e-6) * $bump_pitch}]
puts "cluster outline [format %.3f $width] x [format %.3f $height] um, tile $tile_width x $tile_height um"

# the core stops 18 sites and 4 rows short of each edge, so that no rail, strap or via of the grid
# reaches the edge, where an abutted copy's pins and grid begin
set core_left [expr {18 * $site_width}]
set core_bottom [expr {4 * $row_height}]
initialize_floorplan -site $site_name -die_area "0 0 $width $height" \
  -core_area "$core_left $core_bottom [expr {$width - $core_left}] [expr {$height - $core_bottom}]"
source $kit_dir/openRoad/make_tracks.tcl

# tiles
# east tiles are mirrored so that their spine side faces west. place_macro puts the pins on track.
set east_x [expr {$width - $ring - $tile_width}]
for {set row 0} {$row < 4} {incr row} {
  set y [expr {$ring + $row * ($tile_height + $channel)}]
  place_macro -macro_name u_tile_w$row -location [list $ring $y] -orientation R0
  place_macro -macro_name u_tile_e$row -location [list $east_x $y] -orientation MY
}

# the spine lies between the tiles as placed, which place_macro has put on track
proc box_of {name} {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {microns $value}
}
set spine_left [lindex [box_of u_tile_w0] 2]
set spine_right [lindex [box_of u_tile_e0] 0]
set spine_middle [expr {($spine_left + $spine_right) / 2}]

# stream buffers
# both 64x64 buffers stand at the south end of the spine, inside the strips that the gateway links of
# row 0 take along the tiles, with their pins facing inwards, so that the dispatch lies between them.
set link_width 16.0
set buffers [lsort [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq "fakeregfile_64x64" ? [$inst getName] : [continue]}}]]
set buffer_width [microns [[$db findMaster fakeregfile_64x64] getWidth]]
set buffer_y [expr {$ring + 2.0}]
place_macro -macro_name [lindex $buffers 0] -location [list [expr {$spine_left + $link_width + 1.0}] $buffer_y] -orientation MY
place_macro -macro_name [lindex $buffers 1] -location [list [expr {$spine_right - $link_width - 1.0 - $buffer_width}] $buffer_y] -orientation R0

source flow/cluster/scan_swap.tcl

# spine regions
# each region is an exclusive fence, so the gateway, the dividers and the bus stations stay where the data flow puts them.
# a flat name begins with its top-level instance, whatever separator follows
proc top_instance {inst} {
  regexp -inline {^[^./]+} [$inst getName]
}

proc cell_area {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  return $area
}

proc box_area {boxes} {
  set area 0.0
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set area [expr {$area + ($x1 - $x0) * ($y1 - $y0)}]
  }
  return $area
}

proc register_at {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  while 1 {
    set next ""
    foreach term [$net getITerms] {
      set inst [$term getInst]
      if {[[$inst getMaster] isSequential]} {
        return $inst
      }
      foreach other [$inst getITerms] {
        if {[$other isInputSignal] != [$term isInputSignal] && [$other getNet] ne "NULL"} {
          set next [$other getNet]
        }
      }
    }
    set net $next
  }
}

# region seeds: the divider behind each tile's clock pin, the station behind each end of the bus, the gateway around the buffers
set seeds {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "dspc_tile"} continue
  set pin [$inst findITerm clk]
  foreach term [[$pin getNet] getITerms] {
    if {[$term isOutputSignal]} {
      dict set seeds divider_[$inst getName] [top_instance [$term getInst]]
    }
  }
}
foreach {name port} {station_south_first pass_south_in station_south_second pass_south_out station_north_first pass_north_in station_north_second pass_north_out} {
  dict set seeds $name [top_instance [register_at $port\[0\]]]
}
dict set seeds gateway [regexp -inline {^[^./]+} [lindex $buffers 0]]

# each gateway link (transmitter, holding register, full synchronizer and receive FIFO) stands beside its tile
set link_tiles {u_tile_w0 u_tile_w1 u_tile_w2 u_tile_w3 u_tile_e0 u_tile_e1 u_tile_e2 u_tile_e3}

# members, the named cells of each seed and then the unnamed cells that connect to one region alone
# synthesis names registers by their module but not all of the logic between them, so that logic follows its registers here. Nets of more than 32 pins (clocks, resets, enables) are passed over.
set owner {}
set unnamed {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set prefix [top_instance $inst]
  set name [lindex [dict keys [dict filter $seeds value $prefix]] 0]
  if {$name eq "gateway" && [regexp {^u_gateway.g_link\[([0-7])\]} [string map {\\ {}} [$inst getName]] -> index]} {
    set name link_[lindex $link_tiles $index]
  } elseif {$name eq "gateway" && [regexp {^u_gateway.u_(dispatch|arbiter)} [$inst getName]]} {
    set name dispatch
  }
  if {$name ne ""} {
    dict set owner $inst $name
  } elseif {[string index $prefix 0] eq "_"} {
    lappend unnamed $inst
  }
}
set adopted 1
while {$adopted} {
  set adopted 0
  set rest {}
  foreach inst $unnamed {
    set near {}
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > 32} continue
      foreach other [$net getITerms] {
        if {[dict exists $owner [$other getInst]]} {
          dict set near [dict get $owner [$other getInst]] 1
        }
      }
    }
    if {[dict size $near] == 1} {
      dict set owner $inst [dict keys $near]
      incr adopted
    } else {
      lappend rest $inst
    }
  }
  set unnamed $rest
}
set members {}
dict for {inst name} $owner {
  dict lappend members $name $inst
}

proc fence {name boxes members} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  foreach box $boxes {
    lassign [lmap value $box {expr {round($value * [$block getDbUnitsPerMicron])}}] x0 y0 x1 y1
    odb::dbBox_create $region $x0 $y0 $x1 $y1
  }
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "region %s: %d cells, %.0f of %.0f um2" $name [llength $members] [cell_area $members] [box_area $boxes]]
}

# dividers, each in the strip beside its tile's clock pin
set strip 10.0
set divider_height 8.0
set taken {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "dspc_tile"} continue
  set pin [[$inst findITerm clk] getBBox]
  set pin_y [microns [expr {([$pin yMin] + [$pin yMax]) / 2}]]
  set y0 [expr {$pin_y - $divider_height / 2}]
  set y1 [expr {$pin_y + $divider_height / 2}]
  if {[$inst getOrient] eq "R0"} {
    set box [list $spine_left $y0 [expr {$spine_left + $strip}] $y1]
  } else {
    set box [list [expr {$spine_right - $strip}] $y0 $spine_right $y1]
  }
  lappend taken $box
  fence divider_[$inst getName] [list $box] [dict get $members divider_[$inst getName]]
}

# bus stations, southbound in the west half of the spine and northbound in the east half
# the first station of each direction stands a quarter of the height from its entry edge and the second a quarter from its exit edge.
set station_density 0.5
foreach {name half quarter} {station_south_first west 0.75 station_south_second west 0.25 station_north_first east 0.25 station_north_second east 0.75} {
  set x0 [expr {$half eq "west" ? $spine_left + $link_width : $spine_middle}]
  set x1 [expr {$half eq "west" ? $spine_middle : $spine_right - $link_width}]
  set rise [expr {[cell_area [dict get $members $name]] / $station_density / ($x1 - $x0)}]
  set y0 [expr {$quarter * $height - $rise / 2}]
  set box [list $x0 $y0 $x1 [expr {$y0 + $rise}]]
  lappend taken $box
  fence $name [list $box] [dict get $members $name]
}

# free parts of a box, around the regions already taken
proc free_boxes {left right bottom top taken} {
  set cuts [list $bottom $top]
  foreach box $taken {
    foreach y [list [lindex $box 1] [lindex $box 3]] {
      if {$y > $bottom && $y < $top} {
        lappend cuts $y
      }
    }
  }
  set cuts [lsort -real -unique $cuts]
  set boxes {}
  foreach y0 [lrange $cuts 0 end-1] y1 [lrange $cuts 1 end] {
    set spans [list [list $left $right]]
    foreach box $taken {
      lassign $box bx0 by0 bx1 by1
      if {$by0 >= $y1 || $by1 <= $y0} continue
      set rest {}
      foreach span $spans {
        lassign $span sx0 sx1
        if {$bx1 <= $sx0 || $bx0 >= $sx1} {
          lappend rest $span
          continue
        }
        if {$bx0 > $sx0} {
          lappend rest [list $sx0 $bx0]
        }
        if {$bx1 < $sx1} {
          lappend rest [list $bx1 $sx1]
        }
      }
      set spans $rest
    }
    foreach span $spans {
      lappend boxes [list [lindex $span 0] $y0 [lindex $span 1] $y1]
    }
  }
  return $boxes
}

# gateway links, each in a strip along its tile's spine edge, centred on the tile's clock pin and grown
# up and down within the tile's row until it holds its cells at the density below
set link_density 0.45
set buffer_boxes [lmap name $buffers {box_of $name}]
foreach tile $link_tiles {
  set inst [$block findInst $tile]
  set pin [[$inst findITerm clk] getBBox]
  set middle [microns [expr {([$pin yMin] + [$pin yMax]) / 2}]]
  lassign [box_of $tile] tile_x0 tile_y0 tile_x1 tile_y1
  if {[$inst getOrient] eq "R0"} {
    set x0 $spine_left
    set x1 [expr {$spine_left + $link_width}]
  } else {
    set x0 [expr {$spine_right - $link_width}]
    set x1 $spine_right
  }
  set link_members [dict get $members link_$tile]
  set reach 1.0
  while {[box_area [free_boxes $x0 $x1 [expr {max($tile_y0, $middle - $reach)}] [expr {min($tile_y1, $middle + $reach)}] [concat $taken $buffer_boxes]]] * $link_density < [cell_area $link_members]} {
    set reach [expr {$reach + 1.0}]
    if {$middle - $reach < $tile_y0 && $middle + $reach > $tile_y1} {
      error "gateway link of $tile does not fit beside its tile"
    }
  }
  set boxes [free_boxes $x0 $x1 [expr {max($tile_y0, $middle - $reach)}] [expr {min($tile_y1, $middle + $reach)}] [concat $taken $buffer_boxes]]
  fence link_$tile $boxes $link_members
  lappend taken {*}$boxes
}

# dispatch and arbiter, at mid-height between the gateway links' strips
# The arbiter pops the receive FIFO that it picks within the cycle in which it reads every FIFO's head,
# so its round trip to the rows is the longest path of the cluster clock. From the middle of the
# height no row is more than about 150 um away, against 350 um from the south end.
set dispatch_density 0.35
set x0 [expr {$spine_left + $link_width}]
set x1 [expr {$spine_right - $link_width}]
set rise [expr {[cell_area [dict get $members dispatch]] / $dispatch_density / ($x1 - $x0)}]
set y0 [expr {$height / 2 - $rise / 2}]
set box [list $x0 $y0 $x1 [expr {$y0 + $rise}]]
lappend taken $box
fence dispatch [list $box] [dict get $members dispatch]

# gateway, from the south ring of the spine upwards around the other regions, until it holds its cells at the density below
# the ring at the south edge stays outside, so the port buffers of the stream and bus pins can sit at their pins.
set gateway_density 0.55
set gateway_area [cell_area [dict get $members gateway]]
set gateway_top [expr {$ring + 10.0}]
while {[box_area [free_boxes $spine_left $spine_right $ring $gateway_top [concat $taken $buffer_boxes]]] * $gateway_density < $gateway_area} {
  set gateway_top [expr {$gateway_top + 1.0}]
}
fence gateway [free_boxes $spine_left $spine_right $ring $gateway_top $taken] [dict get $members gateway]
puts [format "gateway up to %.1f um, %d cells left to the placer" $gateway_top [llength $unnamed]]

# taps
# rows stop 2 um short of every macro, which leaves the 4 um channels between tile rows to wires alone.
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell -halo_width_x 2 -halo_width_y 2

source flow/cluster/power.tcl
source flow/cluster/pins.tcl

set out $::env(BUILD)
write_db $out/floorplan.odb
write_def $out/floorplan.def
