source flow/cluster/read.tcl
read_db $::env(BUILD)/place.odb
source flow/common/rc.tcl
read_sdc $::env(LEVEL_SDC)
set_routing_layers -signal M2-M7 -clock M4-M7
source flow/cluster/regions.tcl
set reports $::env(BUILD)/reports
file mkdir $reports

# clock wires are estimated on M5, which has about a third of the platform's default resistance
set_wire_rc -clock -layer M5

# stream buffer clock pins off the tree
# The tree builder would put the two 64x64 buffers on a macro tree of their own, clocked well before
# the registers around them. Each clock pin is hung on the register tree of its own root net once
# that tree is built.
set block [ord::get_db_block]
set memory_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} {
    continue
  }
  foreach name {wclk rclk} {
    set pin [$inst findITerm $name]
    lappend memory_pins $pin [$pin getNet]
    $pin disconnect
  }
}

# clock trees
# The dividers' outputs and the gateway's forwarded clocks each drive one tile clock pin, and the tree
# balances them with the insertion delay of the tile's views. The clock muxes are not copied, so that
# each stays a single root beside its own clock's source.
source tools/clock_tree.tcl
clock_tree_synthesis {*}$clock_tree_options(cluster) -apply_ndr none

# clock port buffers
# A receive clock that only crosses the ring into its tile, and a forwarded clock that leaves a tile for
# its port, get no buffer from the tree.
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {![string match *_clk [$port getName]] || $net eq "NULL"} {
    continue
  }
  set bare 0
  foreach pin [$net getITerms] {
    if {![string match BUF* [[[$pin getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {$bare} {
    insert_buffer -net [$net getName] -buffer_cell BUFx6f_ASAP7_75t_R \
      -buffer_name [$port getName]_port -net_name [$port getName]_port
  }
}

# the fabric clock mux stands by its port at the south edge, over 300 um from the root of its tree
repair_clock_nets

# a net that a clock root drives through buffers and an even number of inverters
proc reaches {net root} {
  set inversions 0
  while {$net ne $root} {
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|CKINV|HB)} [[$driver getMaster] getName]]} {
      return 0
    }
    if {[regexp {^(INV|CKINV)} [[$driver getMaster] getName]]} {
      incr inversions
    }
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
  }
  expr {$inversions % 2 == 0}
}

# test clock of the fabric domain
# In shift the fabric domain takes clk_cluster through its test-mode mux. func holds that mux input off,
# so the tree reaches it from a deep leaf, and the fabric registers came over 200 ps after the spine's
# in shift. The input is fed from a buffer on the clock port instead, which the shift stage delays to
# the spine's mean arrival, and its old leaf buffers go if nothing else hangs on them.
set db [ord::get_db]
set port_net [[$block findBTerm clk_cluster] getNet]
set mux [$block findInst u_fabric_clock_mux.u_mux]
foreach pin [$mux getITerms] {
  if {[$pin isInputSignal] && [$pin getNet] ne "NULL" && [reaches [$pin getNet] $port_net]} {
    set test_pin $pin
  }
}
set test_buffer [odb::dbInst_create $block [$db findMaster BUFx12f_ASAP7_75t_SL] test_clock_buffer]
set test_net [odb::dbNet_create $block test_clock]
$test_net setSigType CLOCK
[$test_buffer findITerm A] connect $port_net
[$test_buffer findITerm Y] connect $test_net
set left [list [$test_pin getNet]]
$test_pin disconnect
$test_pin connect $test_net
lassign [$mux getLocation] x y
$test_buffer setLocation $x $y
$test_buffer setPlacementStatus PLACED
while {[llength $left]} {
  set net [lindex $left 0]
  set left [lrange $left 1 end]
  if {[$net getBTermCount] || [llength [lmap pin [$net getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]]} {
    continue
  }
  foreach pin [$net getITerms] {
    set driver [$pin getInst]
    if {[string match clkbuf* [$driver getName]]} {
      lappend left [[$driver findITerm A] getNet]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      break
    }
  }
}

# stream buffer clock pins on the register tree
# Each pin joins the leaf net of the nearest register whose clock comes from the pin's old net through
# buffers and an even number of inverters.
set leaves {}
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [[$inst getMaster] isBlock] || ![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set net [$clock_pin getNet]
  if {$net ne "NULL"} {
    dict lappend leaves $net [$inst getLocation]
  }
}
set memory_buffers 0
foreach {pin root} $memory_pins {
  set box [[$pin getInst] getBBox]
  set shape [lindex [[lindex [[$pin getMTerm] getMPins] 0] getGeometry] 0]
  set x [expr {[$box xMin] + ([$shape xMin] + [$shape xMax]) / 2}]
  set y [expr {[$box yMin] + ([$shape yMin] + [$shape yMax]) / 2}]
  set best ""
  dict for {net locations} $leaves {
    if {![reaches $net $root]} {
      continue
    }
    foreach location $locations {
      set distance [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]
      if {$best eq "" || $distance < $best} {
        set best $distance
        set nearest $net
      }
    }
  }
  # its own buffer beside the pin, of the leaf driver's cell and fed from the leaf driver's input
  # Hung on the leaf itself, a buffer's 25 fF pin and its wire to the leaf gave that leaf 72 ps of
  # clock slew at SS on the placed wires, which no stronger leaf buffer brought under 55 ps.
  foreach term [$nearest getITerms] {
    if {[$term isOutputSignal]} {
      set driver [$term getInst]
    }
  }
  set buffer [odb::dbInst_create $block [$driver getMaster] memory_clock_buffer$memory_buffers]
  set memory_net [odb::dbNet_create $block memory_clock$memory_buffers]
  $memory_net setSigType CLOCK
  [$buffer findITerm A] connect [[$driver findITerm A] getNet]
  [$buffer findITerm Y] connect $memory_net
  $pin connect $memory_net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr memory_buffers
  puts "[[$pin getInst] getName]/[[$pin getMTerm] getName] beside [$nearest getName] ([[$driver getMaster] getName])"
}
# leaf drive
# The tree builder sized some leaf buffers for fewer or nearer sinks than they drive once the stream
# buffers' clock pins hang on them: in the layout of 80ed517 a fabric leaf (BUFx6f, 27 flops, 45 fF)
# gave 64.7 ps of clock slew at TT on the sign-off's extraction, against the limit of 60 and the goal
# of 50, and its slew at SS on the placed wires (89 ps) was within 2 ps of the routed one. Each
# buffer that drives register or memory clock pins with more than 55 ps at SS on the placed wires
# takes a stronger buffer of its threshold voltage, round after round.
set drive_steps {BUFx2 BUFx3 BUFx4 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
proc clock_leaf_drivers {} {
  set pins [concat [all_registers -clock_pins] \
    [get_pins -of_objects [get_cells -filter "ref_name == fakeregfile_64x64"] -filter "name =~ *clk"]]
  set worst {}
  foreach pin $pins {
    set net [get_nets -of_objects $pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      continue
    }
    set cell [get_cells -of_objects $driver]
    if {![string match BUF* [get_property $cell ref_name]]} {
      continue
    }
    set slew [get_property $pin slew_max]
    set name [get_full_name $cell]
    if {![dict exists $worst $name] || [dict get $worst $name] < $slew} {
      dict set worst $name $slew
    }
  }
  return $worst
}
set upsized 0
for {set round 0} {$round < 4} {incr round} {
  estimate_parasitics -placement
  set slow {}
  dict for {name slew} [clock_leaf_drivers] {
    if {$slew > 55.0} {
      lappend slow $name $slew
    }
  }
  puts "clock leaves over 55 ps: [expr {[llength $slow] / 2}]"
  set changed 0
  foreach {name slew} $slow {
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUFx[0-9]+f?)_ASAP7_75t_(L|R|SL)$} $master -> size flavour]} {
      continue
    }
    set index [lsearch -exact $drive_steps $size]
    if {$index < 0 || $index == [llength $drive_steps] - 1} {
      puts [format "%s (%s): %.1f ps, no stronger buffer" $name $master $slew]
      continue
    }
    set stronger [lindex $drive_steps [expr {min($index + 2, [llength $drive_steps] - 1)}]]_ASAP7_75t_$flavour
    puts [format "%s: %s to %s, %.1f ps" $name $master $stronger $slew]
    replace_cell [get_cells $name] [get_lib_cells */$stronger]
    incr upsized
    incr changed
  }
  if {!$changed} {
    break
  }
}
puts "clock leaf buffers made stronger: $upsized"

# fabric port registers near their mean arrival
# The fabric tree's root stands by its port at the south edge, and the tree builder left the stations
# at a quarter of the height about 100 ps before those at three quarters. Each leaf net of the fabric
# tree more than 25 ps before the latest leaf, as the tree was built, gets a buffer in front of its
# loads, round after round. A BUFx12f adds about 20 ps, so no leaf passes the latest by more than 15.
# Each one drives a whole leaf net, and BUFx4 there gave up to 121 ps of slew (run cluster_signoff_2).
set ::clock_tree_built 1
proc fabric_leaves {} {
  set leaves {}
  dict for {pin latency} [dict get [::clock_arrival::sinks clk_fabric] SS] {
    dict lappend leaves [get_full_name [get_nets -of_objects $pin]] $latency
  }
  set means {}
  dict for {net latencies} $leaves {
    dict set means $net [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
  }
  return $means
}
set delays 0
for {set round 0} {$round < 8} {incr round} {
  estimate_parasitics -placement
  set means [fabric_leaves]
  if {$round == 0} {
    set latest [tcl::mathfunc::max {*}[dict values $means]]
  }
  set early [dict filter $means script {net mean} {expr {$mean < $latest - 25.0}}]
  puts [format "fabric leaves: %d from %.1f to %.1f ps, %d more than 25 ps before %.1f ps" [dict size $means] \
    [tcl::mathfunc::min {*}[dict values $means]] [tcl::mathfunc::max {*}[dict values $means]] [dict size $early] $latest]
  if {![dict size $early]} {
    break
  }
  foreach net [dict keys $early] {
    insert_buffer -load_pins [get_pins -of_objects [get_nets $net] -filter "direction == input"] \
      -buffer_cell BUFx12f_ASAP7_75t_L -buffer_name fabric_delay_$delays -net_name fabric_delay_$delays
    incr delays
  }
}
puts "fabric delay buffers: $delays"

# tile clocks at the spine's mean arrival
# The tree builder left the tiles' registers 45 to 170 ps before the spine's mean arrival at the slow
# corner, so the tiles' outputs changed before the spine's registers clocked and shift's hold repair
# padded them (run cluster_signoff_2). A chain of buffers scales less from the slow to the fast corner
# than the spine's tree, so no chain puts a tile at the mean at both corners: aimed at the slow corner alone, the tiles
# came 120 ps late at the fast one and their scan inputs missed hold. Each tile's clock pin gets a
# buffer in front, round after round, until the tile's registers are as far after the spine's mean at
# the fast corner as they are before it at the slow one.
# The mean counts only the registers on the spine's own tree. The gateway's receive FIFOs are written
# on the tiles' forwarded clocks in func, a tile's insertion delay after the tree, and with them in the
# mean the tiles came 135 ps (FF) and 250 ps (SS) after the tree, where shift's gateway words into the
# tiles missed hold (flat timing on cluster_signoff_4).
source [file dirname $::env(TILE_LIB)]/dspc_tile_clock_SS.tcl
source [file dirname $::env(TILE_LIB)]/dspc_tile_clock_FF.tcl
set tile_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "dspc_tile"} {
    lappend tile_clock_pins [get_pins [$inst getName]/clk]
  }
}

# a register clocked from the clock port through buffers, inverters and clock gates only
proc on_spine_tree {pin port_net} {
  set net [[sta::sta_to_db_pin $pin] getNet]
  for {set level 0} {$level < 64} {incr level} {
    if {$net eq "NULL"} {
      return 0
    }
    if {$net eq $port_net} {
      return 1
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } elseif {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } else {
      return 0
    }
  }
  return 0
}
set tree_sinks {}
dict for {pin latency} [dict get [::clock_arrival::sinks clk_cluster] SS] {
  if {[on_spine_tree $pin $port_net]} {
    dict set tree_sinks [get_full_name $pin] 1
  }
}
puts "spine tree registers: [dict size $tree_sinks]"
proc tree_mean {corner} {
  set sum 0.0
  set count 0
  dict for {pin latency} [dict get [::clock_arrival::sinks clk_cluster] $corner] {
    if {[dict exists $::tree_sinks [get_full_name $pin]]} {
      set sum [expr {$sum + $latency}]
      incr count
    }
  }
  expr {$sum / $count}
}
proc tile_clock_offsets {pins} {
  set slow_mean [tree_mean SS]
  set fast_mean [tree_mean FF]
  set offsets {}
  foreach pin $pins {
    set slow [expr {[get_property $pin arrival_max_rise] + $::tile_clock_mean(SS) - $slow_mean}]
    set fast [expr {[get_property $pin arrival_min_rise] + $::tile_clock_mean(FF) - $fast_mean}]
    dict set offsets [get_full_name $pin] [list $slow $fast]
  }
  return $offsets
}
set delays 0
for {set round 0} {$round < 16} {incr round} {
  estimate_parasitics -placement
  set early {}
  dict for {pin offset} [tile_clock_offsets $tile_clock_pins] {
    lassign $offset slow fast
    if {$slow + $fast < -15.0} {
      lappend early [get_pins $pin]
    }
  }
  puts "tile clocks: [llength $early] early"
  if {![llength $early]} {
    break
  }
  foreach pin $early {
    insert_buffer -load_pins $pin -buffer_cell BUFx4_ASAP7_75t_L \
      -buffer_name tile_clock_delay_$delays -net_name tile_clock_delay_$delays
    incr delays
  }
}

dict for {pin offset} [tile_clock_offsets $tile_clock_pins] {
  puts [format "%s registers from the mean: %.1f ps at SS, %.1f ps at FF" $pin {*}$offset]
}
puts "tile clock delay buffers: $delays"

join_regions
detailed_placement

estimate_parasitics -placement
report_clock_skew > $reports/cts_skew.rpt
report_clock_latency > $reports/cts_latency.rpt

write_db $::env(BUILD)/cts.odb
write_def $::env(BUILD)/cts.def
