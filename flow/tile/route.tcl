source flow/common/kit.tcl
source flow/common/libraries.tcl
read_db $::env(BUILD)/cts.odb
source tools/hold_repair.tcl
source flow/common/hold_cells.tcl
source flow/common/rc.tcl
set reports $::env(BUILD)/reports
file mkdir $reports

# M1 carries the rails, signals and clocks take M2 to M5
set_routing_layers -signal M2-M5 -clock M2-M5
set_wire_rc -clock -layer M5

# global route
# A few gcells at the instruction memory's pin corner can stay just over capacity (125%, 0.1 tracks
# short in run tile_outline_5), which detailed routing absorbs, so congestion does not stop the run.
global_route -congestion_report_file $reports/congestion.rpt -verbose -allow_congestion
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
# slew is repaired to a third under the limit, since the south pins' wires across the memories
# came out up to 70 ps over it once extracted (run tile_signoff_6)
repair_design -slew_margin 35 -cap_margin 20
repair_timing -setup

# hold repair
# Hold buffers placed at an output port drove the south pins' wires across the memories themselves,
# and one reached 352 ps of slew at the cluster's load (run cluster_signoff_2). The port nets are held
# during hold repair, so that the delay goes in ahead of each port's BUFx6f and that buffer drives
# the pin.
set port_nets [get_nets -of_objects [all_outputs]]
set_dont_touch $port_nets
set fast_buffers [hold_repair_cells]
repair_timing -hold -hold_margin 6 {*}$hold_repair_options
other_repair_cells $fast_buffers
unset_dont_touch $port_nets
repair_design -slew_margin 35 -cap_margin 20
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt
global_connect
check_placement -verbose

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded
report_worst_slack -max
report_worst_slack -min
report_tns

# antennas
# The kit has no antenna rules and no diode cell, so the check is expected to find nothing.
check_antennas -report_file $reports/antenna_global.rpt

# detailed route
detailed_route -bottom_routing_layer M2 -top_routing_layer M5 \
  -output_drc $reports/route_drc.rpt -verbose 1
check_antennas -report_file $reports/antenna.rpt

# repair on extracted wires
# Hold delay sized on global routes came out up to 60 ps over at the fast corner once routed, on the
# FIFOs' write data behind the switch, which cost those paths 30 ps of setup at the slow corner. The
# routed design is extracted, repaired, routed and extracted again, with the port nets still held.
set_dont_touch $port_nets
source tools/routed_repair.tcl
routed_repair 10 6 M5
unset_dont_touch $port_nets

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
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
