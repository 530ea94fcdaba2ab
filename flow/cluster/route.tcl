source flow/cluster/read.tcl
read_db $::env(BUILD)/shift.odb
source tools/hold_repair.tcl
source flow/common/hold_cells.tcl
source flow/common/rc.tcl
source flow/cluster/regions.tcl
set reports $::env(BUILD)/reports
file mkdir $reports

# signals and clocks up to M7, over the tiles on M6 and M7 only, since their abstract blocks M1 to M5
set_routing_layers -signal M2-M7 -clock M4-M7
set_wire_rc -clock -layer M5

# global route
global_route -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing

# constraints on the global routes' wires, so that the port budgets' reference register is picked
# from the delays that the repair times
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min

# repair on the global routes
global_route -start_incremental
repair_design
repair_timing -setup
set fast_buffers [hold_repair_cells]
repair_timing -hold -hold_margin 10 {*}$hold_repair_options
other_repair_cells $fast_buffers
join_regions
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt
global_connect
check_placement -verbose

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded > $reports/global_setup.rpt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded > $reports/global_hold.rpt
report_worst_slack -max
report_worst_slack -min
report_tns

# antennas
check_antennas -report_file $reports/antenna_global.rpt

# detailed route
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
  -output_drc $reports/route_drc.rpt -verbose 1
check_antennas -report_file $reports/antenna.rpt

# fill
# Only plain fillers go in after routing, because decap cells can break spacing to the wires. Each
# threshold flavour needs fillers of its own implant.
set fillers {}
foreach vt {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement -verbose

write_db $::env(BUILD)/route.odb
write_def $::env(BUILD)/route.def
write_verilog $::env(BUILD)/route.v

# timing on extracted wires, one corner after the other
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $::env(BUILD)/route.spef
foreach corner $corners {
  read_spef -corner $corner $::env(BUILD)/route.spef
}
foreach corner $corners {
  puts "corner $corner"
  report_checks -corner $corner -path_delay max -format slack_only
  report_checks -corner $corner -path_delay min -format slack_only
}
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $reports/route_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $reports/route_hold.rpt
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew > $reports/route_skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/route_electrical.rpt
report_design_area
