source flow/cluster/read.tcl
read_db $::env(BUILD)/cts.odb
source tools/hold_repair.tcl
source flow/common/hold_cells.tcl
source flow/common/rc.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_wire_rc -clock -layer M5
source flow/cluster/regions.tcl
set reports $::env(BUILD)/reports

# constraints again, with the port budgets at the tree's mean arrival
# The wires are estimated first, so that the constraints pick their reference register from the
# same delays as the repair, as the sign-off does with its extraction.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
report_clock_skew > $reports/repair_skew.rpt
report_worst_slack -max
report_worst_slack -min

source flow/cluster/receive_delay.tcl

# repair at the slow and fast corners
# A hold margin of 10 ps is kept for the step from estimated to extracted wires.
repair_design
repair_timing -setup
set fast_buffers [hold_repair_cells]
repair_timing -hold -hold_margin 10 {*}$hold_repair_options
other_repair_cells $fast_buffers
join_regions
detailed_placement
global_connect
check_placement -verbose

estimate_parasitics -placement
report_design_area
report_clock_skew >> $reports/repair_skew.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $reports/repair_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $reports/repair_hold.rpt
foreach corner $corners {
  puts "corner $corner"
  report_checks -corner $corner -path_delay max -format slack_only
  report_checks -corner $corner -path_delay min -format slack_only
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/repair_electrical.rpt

write_db $::env(BUILD)/repair.odb
write_def $::env(BUILD)/repair.def
