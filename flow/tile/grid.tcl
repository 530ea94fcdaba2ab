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
# one row of cuts: two rows make a 96 nm M4 pad, which the deck forbids once the memory outline is empty in the GDS
add_pdn_connect -grid memories -layers {M4 M5} -max_rows 1

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(BUILD)/grid.odb
write_def $::env(BUILD)/grid.def
