# scan chains
# The scan flops are ordered along bands of ten rows, west to east and back, and the order is cut into two
# chains of equal length from scan_in[k] to scan_out[k]. A chain never ends on a synchronizer's first stage.
set block [ord::get_db_block]
set band [expr {10 * 0.27 * [$block getDbUnitsPerMicron]}]
set order {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set row [expr {int($y / $band)}]
  if {$row % 2} {
    set x [expr {-$x}]
  }
  lappend order [list $row $x $inst]
}
set order [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $order]] {lindex $entry 2}]

set half [expr {([llength $order] + 1) / 2}]
set chains [list [lrange $order 0 [expr {$half - 1}]] [lrange $order $half end]]

foreach chain $chains index {0 1} {
  if {[string match {*stage_1*} [[lindex $chain end] getName]]} {
    set chain [lreplace $chain end-1 end [lindex $chain end] [lindex $chain end-1]]
  }
  set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
  foreach flop $chain {
    [$flop findITerm SI] connect $previous
    set output [$flop findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "[$flop getName]_scan"]
    }
    set previous [$output getNet]
  }

  # the scan output leaves the buffer or tie cell that held it low
  set port [$block findBTerm "scan_out\[$index\]"]
  set tied [$port getNet]
  $port connect $previous
  foreach pin [$tied getITerms] {
    set driver [$pin getInst]
    if {[regexp {^(BUF|TIE)} [[$driver getMaster] getName]]} {
      odb::dbInst_destroy $driver
    }
  }
  odb::dbNet_destroy $tied
  puts "scan chain $index: [llength $chain] flops"
}
