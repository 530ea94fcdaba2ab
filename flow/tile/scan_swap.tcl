# scan flops
# Each DFFHQN is rebuilt as the SDFH of its size under the same name, with D, CLK and QN on their nets
# and SE on scan_en. SI stays open until the chains are stitched after global placement. Flops with an
# asynchronous set or clear have no scan twin and stay as they are.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master -> size vt]} {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$vt] $name]
  foreach {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan flops: $swapped"
