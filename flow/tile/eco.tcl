source flow/common/kit.tcl
source flow/common/libraries.tcl
read_db $::env(BUILD)/route.odb
source tools/hold_repair.tcl
source flow/common/hold_cells.tcl
source flow/common/rc.tcl
set_routing_layers -signal M2-M5 -clock M2-M5
set reports $::env(BUILD)/reports
file mkdir $reports
set block [ord::get_db_block]

# shift hold on the extracted layout
# The earlier repairs time func alone. Shift clocks every register from clk, the memories' write
# sides too, and with only the ends under the margin padded, a switch select into a receive FIFO's
# write data missed shift hold by 5.5 ps at sign-off's FF corner (tile_signoff_13). The ECO times on
# the sign-off's own extraction of the routed tile, with the margin of the earlier repairs.
foreach corner $corners {
  read_spef -corner $corner $::env(BUILD)/route_parasitics/$corner.spef
}
# constraints on that extraction, so that the port budgets take the sign-off's reference register
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -min
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
remove_fillers
set port_nets [get_nets -of_objects [all_outputs]]
set_dont_touch $port_nets
set fast_buffers [hold_repair_cells]
repair_timing -hold -hold_margin 6 {*}$hold_repair_options
other_repair_cells $fast_buffers
unset_dont_touch $port_nets
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend added $inst
  }
}
puts "[llength $added] cells added"

# only the new cells move
set placed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend placed $inst
  }
}
detailed_placement
foreach inst $placed {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# the nets of the new cells are routed again
global_route -start_incremental
foreach inst $added {
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt
detailed_route -bottom_routing_layer M2 -top_routing_layer M5 \
  -output_drc $reports/eco_drc.rpt -verbose 1
check_antennas -report_file $reports/antenna_eco.rpt

set fillers {}
foreach vt {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement -verbose

write_db $::env(BUILD)/eco.odb
write_def $::env(BUILD)/eco.def
write_verilog $::env(BUILD)/eco.v

# timing on extracted wires
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $::env(BUILD)/eco.spef
foreach corner $corners {
  read_spef -corner $corner $::env(BUILD)/eco.spef
}
foreach corner $corners {
  puts "corner $corner"
  report_checks -corner $corner -path_delay max -format slack_only
  report_checks -corner $corner -path_delay min -format slack_only
}
report_worst_slack -max
report_worst_slack -min
