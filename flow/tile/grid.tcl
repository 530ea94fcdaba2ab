source flow/common/kit.tcl
source flow/common/libraries.tcl
read_db $::env(BUILD)/floorplan.odb
source flow/common/rc.tcl

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: rails on M1 and M2, straps on M5, which are the pins that the cluster joins
define_pdn_grid -name core -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 2.484 -pitch 5.4 -offset 1.2
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# memories: their supply pins are M4 stripes under the core's M5 straps
define_pdn_grid -name memories -macro -cells {fakeram.* fakeregfile.*} -halo 1.0
add_pdn_connect -grid memories -layers {M4 M5} -max_rows 1

pdngen

# memory rail vias
# The generated M4 to M5 via on a memory rail takes an M4 pad as tall as the rail (96 nm, four times
# the minimum width), which the deck forbids once the memory outline is empty in the GDS. Each one is
# replaced by a via of the same bar cut whose M4 pad is only the cut's 24 nm.
set block [ord::get_db_block]
set m4 [[ord::get_db_tech] findLayer M4]
set rail_via [odb::dbVia_create $block via45_memory_rail]
foreach layer {M4 V4 M5} {
  odb::dbBox_create $rail_via [[ord::get_db_tech] findLayer $layer] -108 -12 108 12
}
set tall_vias {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] || [$box getBlockVia] == "NULL"} {
        continue
      }
      foreach shape [[$box getBlockVia] getBoxes] {
        if {[$shape getTechLayer] == $m4 && [$shape getDY] > 72} {
          lappend tall_vias [list $swire $box]
        }
      }
    }
  }
}
foreach item $tall_vias {
  lassign $item swire box
  set center [$box getViaXY]
  odb::dbSBox_create $swire $rail_via {*}$center STRIPE
  odb::dbSBox_destroy $box
}
puts "memory rail vias replaced: [llength $tall_vias]"

check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(BUILD)/grid.odb
write_def $::env(BUILD)/grid.def
