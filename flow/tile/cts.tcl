source flow/common/kit.tcl
source flow/common/libraries.tcl
read_db $::env(BUILD)/place.odb
source tools/hold_repair.tcl
source flow/common/hold_cells.tcl
source flow/common/rc.tcl
read_sdc $::env(LEVEL_SDC)
set_routing_layers -signal M2-M5 -clock M2-M5

# clock wires are estimated on M5, which has about a third of the platform's default resistance
set_wire_rc -clock -layer M5

# memory clock pins off the tree
# The tree builder would put the memories on a macro tree of their own, clocked well before the
# registers. They are hung on the register tree once it is built.
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set memory_pins {}
foreach pin [$clock_net getITerms] {
  if {[[[$pin getInst] getMaster] isBlock]} {
    lappend memory_pins $pin
  }
}
foreach pin $memory_pins {
  $pin disconnect
}
puts "memory clock pins off the tree: [llength $memory_pins]"

source tools/clock_tree.tcl
clock_tree_synthesis {*}$clock_tree_options(tile) -apply_ndr none

# clock port buffers
# The tree gives no buffer to a receive clock that feeds only its switch mux.
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {![string match *_clk [$port getName]] || $net eq "NULL"} {
    continue
  }
  set bare 0
  foreach pin [$net getITerms] {
    if {![string match BUF* [[[$pin getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {$bare} {
    insert_buffer -net [$net getName] -buffer_cell BUFx6f_ASAP7_75t_R \
      -buffer_name [$port getName]_port -net_name [$port getName]_port
  }
}

# memory clock pins on the register tree
# Each pin joins the net of the nearest register whose clock comes from clk through buffers alone.
proc clock_source {net} {
  set inversions 0
  while {![llength [$net getBTerms]]} {
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
      return ""
    }
    if {[string match INV* [[$driver getMaster] getName]]} {
      incr inversions
    }
    set net ""
    foreach pin [$driver getITerms] {
      if {[$pin isInputSignal]} {
        set net [$pin getNet]
      }
    }
    if {$net eq "" || $net eq "NULL"} {
      return ""
    }
  }
  if {$inversions % 2} {
    return ""
  }
  return [[lindex [$net getBTerms] 0] getName]
}

set leaves {}
set registers {}
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [[$inst getMaster] isBlock]} {
    continue
  }
  set net [$clock_pin getNet]
  if {$net eq "NULL" || $net eq $clock_net} {
    continue
  }
  if {![dict exists $leaves $net]} {
    dict set leaves $net [expr {[clock_source $net] eq "clk"}]
  }
  if {[dict get $leaves $net]} {
    lappend registers [list [$inst getLocation] $net]
  }
}
foreach pin $memory_pins {
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  foreach register $registers {
    lassign $register location net
    set distance [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set nearest $net
    }
  }
  $pin connect $nearest
  puts "[[$pin getInst] getName]/[[$pin getMTerm] getName] on [$nearest getName]"

  # A buffer of its own keeps the memory's clock pin capacitance off the register leaf, whose
  # clock slew it had pushed past the limit at the typical corner.
  set load [sta::find_pin "[[$pin getInst] getName]/[[$pin getMTerm] getName]"]
  insert_buffer -load_pins [list $load] -buffer_cell BUFx4f_ASAP7_75t_R \
    -buffer_name memory_clock_buffer -net_name memory_clock
}

# constraints again, with the port budgets at the tree's mean arrival
# The wires are estimated first, so that the constraints pick their reference register from the
# same delays as the repair, as the sign-off does with its extraction.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
report_clock_skew
report_clock_latency

# repair at the slow and fast corners
# A hold margin of 6 ps is kept because hold inside the tile reads 4 to 6 ps worse in flat timing.
# The output port nets are held, so that hold delay goes in ahead of each port's BUFx6f.
repair_design
repair_timing -setup
set port_nets [get_nets -of_objects [all_outputs]]
set_dont_touch $port_nets
set fast_buffers [hold_repair_cells]
repair_timing -hold -hold_margin 6 {*}$hold_repair_options
other_repair_cells $fast_buffers
unset_dont_touch $port_nets
detailed_placement
global_connect
check_placement -verbose

estimate_parasitics -placement
report_design_area
report_clock_skew
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded
foreach corner $corners {
  puts "corner $corner"
  report_checks -corner $corner -path_delay max -format slack_only
  report_checks -corner $corner -path_delay min -format slack_only
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $::env(BUILD)/cts.odb
write_def $::env(BUILD)/cts.def
