source flow/cluster/read.tcl
read_db $::env(BUILD)/floorplan.odb
read_sdc $::env(LEVEL_SDC)
source flow/common/rc.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# port buffers
file mkdir $::env(BUILD)/reports
buffer_ports

# global placement
global_placement -timing_driven -density 0.6

# port buffers at their pins
# the placer leaves a port buffer anywhere along its net, which puts up to 100 um of unbuffered wire on the port side. Each one is moved to its pin, and repair then buffers the wire on the core side.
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
}
estimate_parasitics -placement

# repair and legalisation
# repair buffers join no region, and legalisation would push those that land inside a fence out of it, some by 100 um. Each one joins the region that it stands in before every legalisation.
proc join_regions {} {
  set block [ord::get_db_block]
  set fences {}
  foreach group [$block getGroups] {
    foreach box [[$group getRegion] getBoundaries] {
      lappend fences $group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} continue
    lassign [$inst getLocation] x y
    foreach {group box} $fences {
      lassign $box x0 y0 x1 y1
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        $group addInst $inst
        incr joined
        break
      }
    }
  }
  puts "$joined new cells joined their regions"
}

repair_design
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
