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
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
remove_fillers

# slew on the extraction
# The repair on the global routes left two scan enable nets, each a BUFx2 into about 40 pins, at
# 0.369 ns of slew at SS on the sign-off's extraction, against 0.32 ns (cluster precheck on
# f0f29dd). The driver of every net over the limit here takes the strongest buffer of its family.
# A whole repair_design at this point resized the crossings' buffers and cost 118 ps of hold.
# The constraints come after, since shift holds scan_en.
set slew_report $reports/eco_slew.rpt
report_check_types -max_slew -violators > $slew_report
set stream [open $slew_report]
set slew_drivers {}
foreach line [split [read $stream] "\n"] {
  if {[string match "*VIOLATED*" $line]} {
    set pin [get_pins -quiet [lindex $line 0]]
    if {[llength $pin]} {
      set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      if {[llength $driver]} {
        lappend slew_drivers [get_full_name [get_cells -of_objects $driver]]
      }
    }
  }
}
close $stream
set slew_resized {}
foreach name [lsort -unique $slew_drivers] {
  set inst [$block findInst $name]
  set master [[$inst getMaster] getName]
  if {[regexp {^BUFx[0-9]+f?_ASAP7_75t_([LRS]+)$} $master -> vt] && ![string match BUFx12f* $master]} {
    puts "slew: $name $master to BUFx12f_ASAP7_75t_$vt"
    replace_cell $name BUFx12f_ASAP7_75t_$vt
    lappend slew_resized $inst
  } else {
    puts "slew: $name $master left as it is"
  }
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
# the cells resized for slew and by the setup ECO move and have their nets routed again too
lappend added {*}$slew_resized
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
