# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# cluster grid
# the M8 and M9 straps repeat every 5 um for each rail, so a 16 um bump pad at any offset covers two or
# three whole straps of its own rail on each layer, and 1 um of space keeps the long straps legal.
define_pdn_grid -name cluster -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid cluster -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid cluster -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid cluster -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid cluster -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid cluster -layer M7 -width 0.544 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid cluster -layer M8 -width 1.5 -pitch 5.0 -offset 2.0
add_pdn_stripe -grid cluster -layer M9 -width 1.5 -pitch 5.0 -offset 2.0
add_pdn_connect -grid cluster -layers {M1 M2}
add_pdn_connect -grid cluster -layers {M2 M5}
add_pdn_connect -grid cluster -layers {M5 M6}
# wider cut pitches on V6 and V8 keep pdngen's via arrays clear of the via spacing rules
add_pdn_connect -grid cluster -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid cluster -layers {M7 M8}
add_pdn_connect -grid cluster -layers {M8 M9} -cut_pitch 0.114

# tiles, fed at their M5 straps
# Each tile draws 27.2 mW, which the drop analysis takes in along one row at the tile's mid-height, so
# over the tiles the M6 straps stand at twice the width and twice the density of the spine's. With the
# spine's straps the static drop at the tiles was 3.84% (run cluster_signoff_2). M7 may be at most
# 0.64 um wide, so it gains density over the whole cluster instead.
define_pdn_grid -name tiles -macro -cells dspc_tile -voltage_domains CORE -halo 2.0
add_pdn_stripe -grid tiles -layer M6 -width 0.576 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_connect -grid tiles -layers {M5 M6}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

# stream buffers
# Each buffer's 2 mW enters at its M4 rails, so M5 straps at a fifth of the cluster's pitch cross them,
# with one row of cuts to each rail (two rows make an M4 pad that the deck forbids in an empty outline).
define_pdn_grid -name buffers -macro -cells fakeregfile_64x64 -voltage_domains CORE -halo 2.0
add_pdn_stripe -grid buffers -layer M5 -width 0.12 -spacing 0.42 -pitch 1.08 -offset 0.3
add_pdn_connect -grid buffers -layers {M4 M5} -max_rows 1
add_pdn_connect -grid buffers -layers {M5 M6}

pdngen
