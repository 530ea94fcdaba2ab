source flow/cluster/read.tcl
read_db $::env(BUILD)/repair.odb
source tools/hold_repair.tcl
source flow/common/hold_cells.tcl
source flow/common/rc.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_wire_rc -clock -layer M5
source flow/cluster/regions.tcl
estimate_parasitics -placement

# test clock delay
# The fabric domain takes clk_cluster in shift through the buffer that feeds its test-mode mux, and its
# short tree puts it well before the spine's registers. Buffers go in front of the mux input until the
# domain's mean arrival at the slow corner is within a buffer of the other registers' mean.
# This step times clk_cluster alone with the test straps set; the constraints are read after it, so
# that their port budgets take the reference register of the delayed tree, as the sign-off does.
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
create_clock -name clk_cluster -period 5000 [get_ports clk_cluster]
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set mux [$block findInst u_fabric_clock_mux.u_mux]
set test_pin ""
foreach pin [$mux getITerms] {
  if {[$pin isInputSignal] && [$pin getNet] ne "NULL" && [[$pin getNet] getName] eq "test_clock"} {
    set test_pin "[$mux getName]/[[$pin getMTerm] getName]"
  }
}

set fabric_nets [list [[$mux findITerm Y] getNet]]
for {set index 0} {$index < [llength $fabric_nets]} {incr index} {
  foreach pin [[lindex $fabric_nets $index] getITerms] {
    set inst [$pin getInst]
    if {[$pin isInputSignal] && [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
      lappend fabric_nets [[$inst findITerm Y] getNet]
    }
  }
}
set fabric_nets [lsort -unique $fabric_nets]

proc fabric_gap {fabric_nets} {
  set block [ord::get_db_block]
  set fabric {}
  set others {}
  dict for {pin latency} [dict get [::clock_arrival::sinks clk_cluster] SS] {
    set inst [$block findInst [string map {\\ {}} [file dirname [get_full_name $pin]]]]
    if {$inst eq "NULL"} {
      set inst [$block findInst [file dirname [get_full_name $pin]]]
    }
    set clock_pin [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [file tail [get_full_name $pin]]]}]
    if {$clock_pin ne "NULL" && [lsearch -sorted -exact $fabric_nets [$clock_pin getNet]] >= 0} {
      lappend fabric $latency
    } else {
      lappend others $latency
    }
  }
  set gap [expr {([tcl::mathop::+ {*}$others] / [llength $others]) - ([tcl::mathop::+ {*}$fabric] / [llength $fabric])}]
  puts [format "fabric registers %d, others %d, fabric %.1f ps early" [llength $fabric] [llength $others] $gap]
  return $gap
}

estimate_parasitics -placement
set gap [fabric_gap $fabric_nets]
set stages 0
if {$test_pin ne "" && $gap > 0} {
  insert_buffer -load_pins [get_pins $test_pin] -buffer_cell BUFx2_ASAP7_75t_R -buffer_name test_delay_$stages -net_name test_delay_$stages
  incr stages
  estimate_parasitics -placement
  set step [expr {$gap - [fabric_gap $fabric_nets]}]
  set more [expr {$step > 0 ? round(($gap - $step) / $step) : 0}]
  for {set index 0} {$index < $more} {incr index} {
    insert_buffer -load_pins [get_pins $test_pin] -buffer_cell BUFx2_ASAP7_75t_R -buffer_name test_delay_$stages -net_name test_delay_$stages
    incr stages
  }
  estimate_parasitics -placement
  fabric_gap $fabric_nets
}
puts "test clock delay: $stages buffers"

estimate_parasitics -placement
read_sdc $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]

# hold in shift
# In shift every register runs on clk_cluster, so the paths that func bounds as crossings, and the
# resets from their ports, are timed for hold as well.
# The northbound bus inputs into the first station lost up to 40 ps of shift hold between this
# stage and sign-off in run cluster_signoff_1, to the func repairs and routing after it, so this
# stage repairs them against an input that changes 40 ps before the clock.
set_input_delay {*}$cluster -min -40 [get_ports pass_north_in*]
# Flat timing takes the port reference from the mean over every register, tiles included, which
# stands about 15 ps after the spine's mean at FF, so the resets are repaired against an input
# that changes 20 ps before the clock.
set_input_delay {*}$cluster -min -20 [get_ports {rst_cluster_n rst_fabric_n}]
estimate_parasitics -placement
report_worst_slack -min
set fast_buffers [hold_repair_cells]
repair_timing -hold -hold_margin 10 {*}$hold_repair_options
other_repair_cells $fast_buffers
join_regions
detailed_placement
global_connect
check_placement -verbose

estimate_parasitics -placement
foreach corner $corners {
  puts "corner $corner"
  report_checks -corner $corner -path_delay max -format slack_only
  report_checks -corner $corner -path_delay min -format slack_only
}
report_worst_slack -max
report_worst_slack -min

write_db $::env(BUILD)/shift.odb
write_def $::env(BUILD)/shift.def
