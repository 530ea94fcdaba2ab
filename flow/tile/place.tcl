source flow/common/kit.tcl
source flow/common/libraries.tcl
read_db $::env(BUILD)/grid.odb
source flow/common/rc.tcl
read_sdc $::env(LEVEL_SDC)
set_routing_layers -signal M2-M5 -clock M2-M5

# global placement
# The timing-driven placement weights late nets; the buffers that its own repair passes add on
# estimated timing are not kept (options in tools/placement.tcl). In the layout of cec3f91 they were
# 843 buffers at placement and 935 of the tile's 1,514 repeaters at the end, while the routed tile
# kept 43.8 ps of setup slack; without them the tile ends at 1,178 repeaters.
source tools/placement.tcl
global_placement -timing_driven -density 0.62 {*}$placement_options(tile)

source flow/tile/scan_stitch.tcl

# port buffers
# The south pins stand over the memories, 42 um of M5 from the nearest cell, so every output is
# driven by a strong buffer that holds the slew at the pin within the limit under the cluster's load.
# The repairs after this step sized some of them down to BUFx2 (393 ps of slew at the cluster's load),
# so the output buffers are held.
buffer_ports -inputs
buffer_ports -outputs -buffer_cell BUFx6f_ASAP7_75t_R
foreach port [all_outputs] {
  set_dont_touch [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == output"]]
}

# south port buffers above the memories
# A south pin over the memories is reached only by M5 straight down across them. With its buffer
# placed by the logic, beside the memories, the router took one such net round the instruction memory
# (about 150 um, 341 ps of slew at the cluster's load). Each of these buffers stands right above the
# memories at its pin's x, so that it drives one M5 wire down to the pin. The input buffers follow
# the same rule: placed by the logic, a south data input took about 100 um of wire to its buffer and
# reached it 83 ps after the link clock reached its own (flat timing on cluster_signoff_4). Each
# buffer is set on a free legal site and stays there, since legalization took the input buffers to
# the bottom rows beside the memories, near their pins by distance but reached only through the
# strip under the memories, where one input's wire went 128 um round them and its pin reached
# 29.7 fF.
set block [ord::get_db_block]
set die_bottom [[$block getDieArea] yMin]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# the lowest free legal place at or above height y for a cell at x, with its row's orientation
proc free_place {x y width} {
  global block site_width taken
  set best ""
  foreach row [$block getRows] {
    set bounds [$row getBBox]
    if {[$bounds yMin] < $y || $x < [$bounds xMin] || $x + $width > [$bounds xMax]} {
      continue
    }
    set left [expr {[$bounds xMin] + round(double($x - [$bounds xMin]) / $site_width) * $site_width}]
    set clear 1
    foreach {row_y from to} $taken {
      if {$row_y == [$bounds yMin] && $left < $to && $from < $left + $width} {
        set clear 0
      }
    }
    if {$clear && ($best eq "" || [$bounds yMin] < [lindex $best 1])} {
      set best [list $left [$bounds yMin] [$row getOrient]]
    }
  }
  return $best
}

set taken {}
set south_buffers {}
foreach bterm [$block getBTerms] {
  set box [$bterm getBBox]
  if {[$bterm getSigType] ne "SIGNAL" || [$box yMin] != $die_bottom} {
    continue
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set top ""
  foreach inst [$block getInsts] {
    set bounds [$inst getBBox]
    if {[[$inst getMaster] isBlock] && [$bounds xMin] <= $x && $x <= [$bounds xMax]} {
      set top [$bounds yMax]
    }
  }
  if {$top eq ""} {
    continue
  }

  # inputs two rows above the outputs' row
  if {[$bterm getIoType] eq "INPUT"} {
    set top [expr {$top + 2 * $row_height}]
  }
  foreach pin [[$bterm getNet] getITerms] {
    set buffer [$pin getInst]
    if {[$bterm getIoType] eq "INPUT" ? [$pin isInputSignal] && [string match BUF* [[$buffer getMaster] getName]] : [$pin isOutputSignal]} {
      set width [[$buffer getMaster] getWidth]
      lassign [free_place [expr {$x - $width / 2}] $top $width] left bottom orient
      $buffer setOrient $orient
      $buffer setLocation $left $bottom
      $buffer setPlacementStatus FIRM
      lappend taken $bottom $left [expr {$left + $width}]
      lappend south_buffers $buffer
    }
  }
}
set moved [llength $south_buffers]
puts "south port buffers above the memories: $moved"

# electrical repair, then timing at the slow corner with ideal clocks
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
optimize_mirroring

# stage gate
source flow/common/checks.tcl
global_connect
check_supplies
check_placement -verbose
check_macros {R0 MY}
check_unconstrained_endpoints $::env(BUILD)/reports/unconstrained.txt

estimate_parasitics -placement
report_design_area
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded
report_checks -path_delay min -group_path_count 5
report_wns
report_tns
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $::env(BUILD)/place.odb
write_def $::env(BUILD)/place.def
write_verilog $::env(BUILD)/place.v
