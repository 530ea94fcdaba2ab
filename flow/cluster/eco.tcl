source flow/cluster/read.tcl
read_db $::env(BUILD)/setup_eco.odb
source tools/hold_repair.tcl
source flow/common/hold_cells.tcl
source flow/common/rc.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
source flow/cluster/regions.tcl
set reports $::env(BUILD)/reports
file mkdir $reports
set block [ord::get_db_block]

# shift hold on the extracted layout
# The func repairs and routing after the shift stage take back part of its hold repair, so the
# last misses in shift are mended here on the routed database. The margin is that of the earlier
# repairs, since with 5 ps a tile's rx_full into the gateway's full synchronizer passed here and
# missed shift hold by 0.3 ps at sign-off's FF corner. The ECO times on the sign-off's own
# extraction, since at FF it puts the spine's long clock paths up to 26 ps later than the flow's:
# with only the ends under the margin padded, that path passed here with 14.9 ps on the flow's
# parasitics and missed by 1.5 ps at sign-off.
foreach corner $corners {
  read_spef -corner $corner $::env(BUILD)/route_parasitics/$corner.spef
}
# The constraints are read on that extraction, so that the port budgets take the sign-off's reference
# register: read before it, they took one picked on unloaded wires, 77 ps before the spine's mean at FF
# in shift, and the stream inputs were padded into a func setup miss (cluster_check_4).
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
# the resets keep the shift stage's 20 ps for flat timing's later port reference
set_input_delay {*}$cluster -min -20 [get_ports {rst_cluster_n rst_fabric_n}]
report_worst_slack -min
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
remove_fillers
set fast_buffers [hold_repair_cells]
repair_timing -hold -hold_margin 10 {*}$hold_repair_options
other_repair_cells $fast_buffers
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend added $inst
  }
}
puts "[llength $added] cells added"
# the cells that the setup ECO resized move and have their nets routed again too
set resized [open $::env(BUILD)/setup_eco.txt]
foreach name [split [string trim [read $resized]] "\n"] {
  if {$name ne ""} {
    lappend added [$block findInst $name]
  }
}
close $resized

# only the new cells move
set placed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend placed $inst
  }
}
join_regions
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
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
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
report_design_area
