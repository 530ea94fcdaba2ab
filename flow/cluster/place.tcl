source flow/cluster/read.tcl
read_db $::env(BUILD)/floorplan.odb
read_sdc $::env(LEVEL_SDC)
source flow/common/rc.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

file mkdir $::env(BUILD)/reports

# global placement
# As in the tile, the buffers that the timing-driven placement's own repair passes add on estimated
# timing are not kept (options in tools/placement.tcl): on the tile views of 696be6e they were
# 8,854 of the spine's 20,427 repeaters, and without them the spine ends at 19,030 repeaters,
# 50,572 placed cells and 6,800.3 um2 of cells, with setup +36.7 ps against +7.4 ps.
source tools/placement.tcl
global_placement -timing_driven -density 0.6 {*}$placement_options(cluster)

source flow/cluster/scan_stitch.tcl

# port buffers
# scan_en and test_mode are held by case analysis in both modes, which would leave them without a port buffer and scan_en without a tree. Both are freed until repair has buffered them.
unset_case_analysis [get_ports {scan_en test_mode}]
buffer_ports

# port buffers at their pins
# a port buffer goes to its pin, so that no unbuffered wire is left on the port side, and repair then buffers the wire on the core side.
set block [ord::get_db_block]
set die [$block getDieArea]
foreach bterm [$block getBTerms] {
  set terms [[$bterm getNet] getITerms]
  if {[[$bterm getNet] getSigType] ne "SIGNAL" || [llength $terms] != 1} continue
  set inst [[lindex $terms 0] getInst]
  if {[[$inst getMaster] isBlock]} continue
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set master [$inst getMaster]
  set x [expr {min(max(([$pin xMin] + [$pin xMax] - [$master getWidth]) / 2, [$die xMin]), [$die xMax] - [$master getWidth])}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax] - [$master getHeight]) / 2, [$die yMin]), [$die yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# link input buffers
# A link's data, valid and clock each cross the ring into a tile pin, and the budget at that pin leaves
# 50 ps between data and clock. The clock takes one BUFx6f, so the data and valid take the same and
# repair leaves them alone. Repair had given the data two buffers for the tiles' south pins, whose wires
# cross the memories, and the data came 83 ps after the clock (flat timing on cluster_signoff_4).
# A south data pin reaches its first cell in the tile through about 50 um of M5 over the memories,
# where the clock pin has 15 um below them, so the south links' data and valid take a BUFx12f.
set link_buffers 0
foreach port [get_ports {*_rx_data* *_rx_valid}] {
  set terms [[[$block findBTerm [get_name $port]] getNet] getITerms]
  if {[llength $terms] != 1} continue
  set inst [[lindex $terms 0] getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set cell [expr {[string match south* [get_name $port]] ? "BUFx12f_ASAP7_75t_R" : "BUFx6f_ASAP7_75t_R"}]
  $inst swapMaster [[ord::get_db] findMaster $cell]
  set_dont_touch [get_cells [$inst getName]]
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} {
      set_dont_touch [get_nets [[$term getNet] getName]]
    }
  }
  incr link_buffers
}
puts "link input buffers: $link_buffers"
estimate_parasitics -placement

# repair and legalisation
source flow/cluster/regions.tcl
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
join_regions
detailed_placement
repair_timing -setup
join_regions
detailed_placement

# stage gate
source flow/common/checks.tcl
global_connect
check_supplies
check_placement -verbose
check_macros {R0 MY}
check_unconstrained_endpoints $::env(BUILD)/reports/unconstrained.txt
estimate_parasitics -placement

# reports
set reports $::env(BUILD)/reports
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 > $reports/place_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/place_hold.rpt
report_worst_slack -max -digits 1 > $reports/place_slack.rpt
report_worst_slack -min -digits 1 >> $reports/place_slack.rpt
report_tns -digits 1 >> $reports/place_slack.rpt
foreach clock {clk_cluster clk_fabric} {
  set path [lindex [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1 -to [get_clocks $clock]] 0]
  puts [format "worst setup slack to %s: %.1f ps" $clock [get_property $path slack]]
}
report_design_area > $reports/place_area.rpt

set out $::env(BUILD)
write_db $out/place.odb
write_def $out/place.def
write_verilog $out/place.v
