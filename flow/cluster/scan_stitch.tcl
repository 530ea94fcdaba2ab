set db [ord::get_db]
set block [ord::get_db_block]

# a scan output takes the chain's last net, and the buffers and tie that held it low go
proc connect_scan_out {index net} {
  set block [ord::get_db_block]
  set port [$block findBTerm "scan_out\[$index\]"]
  set tied [$port getNet]
  $port connect $net
  while {$tied ne "NULL" && [$tied getBTermCount] == 0 && [$tied getITermCount] == 1} {
    set driver [[lindex [$tied getITerms] 0] getInst]
    set master [[$driver getMaster] getName]
    if {![regexp {^(BUF|TIE)} $master]} {
      break
    }
    set source [expr {[string match BUF* $master] ? [[$driver findITerm A] getNet] : "NULL"}]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $tied
    set tied $source
  }
}

proc scan_output_net {flop} {
  set output [$flop findITerm QN]
  if {[$output getNet] eq "NULL"} {
    $output connect [odb::dbNet_create [ord::get_db_block] "[$flop getName]_scan"]
  }
  return [$output getNet]
}

# the input port that drives a net through buffers
proc port_above {net} {
  while {$net ne "NULL"} {
    foreach port [$net getBTerms] {
      return [$port getName]
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# tile chains
# tile n shifts from scan_in[2n] and scan_in[2n+1], as synthesis wired them, to the scan_out bits of the same index
foreach tile [$block getInsts] {
  if {[[$tile getMaster] getName] ne "dspc_tile"} {
    continue
  }
  foreach bit {0 1} {
    set port [port_above [[$tile findITerm "scan_in\[$bit\]"] getNet]]
    if {![regexp {^scan_in\[(\d+)\]$} $port -> index]} {
      error "[$tile getName]/scan_in\[$bit\] is not driven from a scan input"
    }
    set pin [$tile findITerm "scan_out\[$bit\]"]
    if {[$pin getNet] eq "NULL"} {
      $pin connect [odb::dbNet_create $block "[$tile getName]_scan_out_$bit"]
    }
    connect_scan_out $index [$pin getNet]
    puts "scan chain $index: [$tile getName] chain $bit"
  }
}

# clock trees of the spine
# A register's tree is named by the first cell above its clock pin that is neither a buffer nor an
# inverter, or by the clock port. Test-mode clock muxes therefore part the fabric domain and each receive
# FIFO's write side from clk_cluster.
proc clock_tree {net} {
  while {1} {
    foreach port [$net getBTerms] {
      return [$port getName]
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq ""} {
      return [$net getName]
    }
    if {![regexp {^(BUF|INV|CKINV|HB)} [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    set net [[$driver findITerm A] getNet]
  }
}

# spine order
# The flops of each tree are ordered along bands of ten rows, west to east and back, and the trees follow
# one another from south to north.
set band [expr {10 * 0.27 * [$block getDbUnitsPerMicron]}]
set trees {}
set tree_of {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set tree [clock_tree [[$inst findITerm CLK] getNet]]
  dict set tree_of $inst $tree
  lassign [$inst getLocation] x y
  set row [expr {int($y / $band)}]
  if {$row % 2} {
    set x [expr {-$x}]
  }
  dict lappend trees $tree [list $row $x $y $inst]
}
set heights {}
dict for {tree flops} $trees {
  set sum 0.0
  foreach flop $flops {
    set sum [expr {$sum + [lindex $flop 2]}]
  }
  lappend heights [list $tree [expr {$sum / [llength $flops]}]]
  puts [format "clock tree %s: %d scan flops" $tree [llength $flops]]
}
set order {}
foreach entry [lsort -real -index 1 $heights] {
  set flops [lsort -integer -index 0 [lsort -integer -index 1 [dict get $trees [lindex $entry 0]]]]
  lappend order {*}[lmap flop $flops {lindex $flop 3}]
}

# spine chains
# The order is cut into eight chains of equal length. Where a chain passes from one clock tree to another,
# a latch that is open while the launching clock is low holds the bit for half a cycle, so that skew
# between the trees cannot break hold in shift. No chain and no run before a latch ends on a
# synchronizer's first stage, because that flop would then drive a second sequential cell.
set chain_count 8
set first_port 16
set lockup_cell [$db findMaster DLLx1_ASAP7_75t_L]
set length [expr {([llength $order] + $chain_count - 1) / $chain_count}]
set lockups 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set flops [lrange $order [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]

  set runs {}
  set run {}
  foreach flop $flops {
    if {[llength $run] && [dict get $tree_of $flop] ne [dict get $tree_of [lindex $run end]]} {
      lappend runs $run
      set run {}
    }
    lappend run $flop
  }
  lappend runs $run

  set index [expr {$first_port + $chain}]
  set port [$block findBTerm "scan_in\[$index\]"]
  if {[$port getNet] eq "NULL"} {
    $port connect [odb::dbNet_create $block "scan_in_$index"]
  }
  set previous [$port getNet]
  set count 0
  foreach run $runs {
    for {set last [expr {[llength $run] - 1}]} {$last > 0} {incr last -1} {
      if {![string match {*stage_1*} [[lindex $run $last] getName]]} {
        break
      }
    }
    set run [concat [lreplace $run $last $last] [list [lindex $run $last]]]

    if {$count} {
      set launch [lindex $latch_from end]
      set latch [odb::dbInst_create $block $lockup_cell "scan_lockup_${index}_$count"]
      [$latch findITerm D] connect $previous
      [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
      set output [odb::dbNet_create $block "scan_lockup_${index}_${count}_q"]
      [$latch findITerm Q] connect $output
      lassign [$launch getLocation] x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      if {[$launch getGroup] ne "NULL"} {
        [$launch getGroup] addInst $latch
      }
      set previous $output
      incr lockups
    }
    foreach flop $run {
      [$flop findITerm SI] connect $previous
      set previous [scan_output_net $flop]
    }
    set latch_from $run
    incr count
  }
  connect_scan_out $index $previous
  puts "scan chain $index: [llength $flops] flops, [expr {$count - 1}] lockup latches"
}
puts "lockup latches: $lockups"
