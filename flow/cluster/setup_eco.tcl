source flow/cluster/read.tcl
read_db $::env(BUILD)/route.odb
source tools/setup_repair.tcl
source flow/common/rc.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
source flow/cluster/regions.tcl
set block [ord::get_db_block]

# func setup on the extracted layout
# The repairs before routing time the global routes, and detailed routing moved the slowest ends by
# about 30 ps: a gateway counter fed from a tile's halted output missed func setup by 8.6 ps at SS on
# the sign-off's extraction, with +21.6 ps on the global routes. Cells on the late paths are resized
# here against that extraction, in func, before the shift hold ECO, which times shift alone. Only
# sizes change, so the routed wires stay; the resized cells are listed for the hold ECO, which lets
# them move and routes their nets again.
foreach corner $corners {
  read_spef -corner $corner $::env(BUILD)/route_parasitics/$corner.spef
}
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
repair_timing -setup -setup_margin 10 {*}$setup_eco_options
set resized [open $::env(BUILD)/setup_eco.txt w]
set count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] ne [[$inst getMaster] getName]} {
    puts $resized $name
    incr count
  }
}
close $resized
puts "$count cells resized"
report_worst_slack -max
write_db $::env(BUILD)/setup_eco.odb
