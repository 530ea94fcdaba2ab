set_units -time ps -capacitance fF

# cluster clock
create_clock -name clk_cluster -period 5000 [get_ports clk_cluster]
set_clock_uncertainty -setup 40 [get_clocks clk_cluster]
set_clock_uncertainty -hold 8 [get_clocks clk_cluster]

# forwarded clocks
# every forwarded clock port carries clk_cluster in shift as in func, so it is a clock and not a data output.
foreach port [get_ports *_tx_clk] {
  set name [get_name $port]
  create_generated_clock -name $name -source [get_ports clk_cluster] -master_clock clk_cluster -divide_by 1 $port
  set_clock_uncertainty -setup 40 [get_clocks $name]
  set_clock_uncertainty -hold 8 [get_clocks $name]
}

# test straps
# shift puts every register on clk_cluster through the test-mode clock muxes and selects the scan data pins.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# ports
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_64x64]

source /opt/signoff/sdc.tcl

# tiles as views
# The tiles are leaf cells at the cluster's own timing and hierarchies in flat timing.
set tile_views {}
foreach tile [get_cells -quiet -filter "ref_name == dspc_tile"] {
  if {![string is true -strict [get_property $tile is_hierarchical]]} {
    lappend tile_views $tile
  }
}

# every port, and the link inputs where the tiles are hierarchies
set cluster [at_mean_arrival clk_cluster]
set link_inputs [get_ports {*_rx_data* *_rx_valid}]
set inputs {}
foreach port [all_inputs -no_clocks] {
  if {![llength $tile_views] || [lsearch -exact $link_inputs $port] < 0} {
    lappend inputs $port
  }
}
set_input_delay {*}$cluster -max 2000 $inputs
set_input_delay {*}$cluster -min 0 $inputs
set data_outputs {}
foreach port [all_outputs] {
  if {![string match *_tx_clk [get_name $port]]} {
    lappend data_outputs $port
  }
}
set_output_delay {*}$cluster -max 2000 $data_outputs
set_output_delay {*}$cluster -min 0 $data_outputs

# gateway links into the tiles
# Inside the cluster a tile's receive clocks are clk_cluster, forwarded by the neighbouring tiles and,
# on the spine side of network 2, by the gateway, whose link clocks leave the tree well before the
# tiles' clocks. A tile's views time each side's data against the receive clocks of every side. The
# switch takes data and clock from one side with one select register, so data that enters one side is
# never captured by another side's clock (bench run +test=switch_quiet). The gateway's clock at each
# tile pin is a clock of its own, and between the gateway's words and the other sides' clocks, and
# between the other sides' words and the gateway's clock, setup is bounded at two periods and hold
# is not checked. Flat timing, where the tiles are no leaf cells, resolves the select by case
# analysis instead.
set gateway_clocks {}
set gateway_words {}
set other_words {}
foreach tile [get_cells -quiet -filter "ref_name == dspc_tile"] {
  if {[string is true -strict [get_property $tile is_hierarchical]]} {
    continue
  }
  set tile_name [get_name $tile]
  set name ${tile_name}_spine_net2_rx_clk
  create_generated_clock -name $name -source [get_ports clk_cluster] -master_clock clk_cluster -divide_by 1 \
    [get_pins $tile_name/spine_net2_rx_clk]
  set_clock_uncertainty -setup 40 [get_clocks $name]
  set_clock_uncertainty -hold 8 [get_clocks $name]
  lappend gateway_clocks [get_clocks $name]
  lappend gateway_words {*}[get_pins "$tile_name/spine_net2_rx_data* $tile_name/spine_net2_rx_valid"]
  foreach side {north south outer} {
    lappend other_words {*}[get_pins "$tile_name/${side}_net2_rx_data* $tile_name/${side}_net2_rx_valid"]
  }
}
if {[llength $gateway_clocks]} {
  # other sides' words against the gateway's clock, setup bounded
  set_multicycle_path -setup 2 -through $other_words -to $gateway_clocks
  # other sides' words against the gateway's clock, no hold
  set_false_path -hold -through $other_words -to $gateway_clocks
  # the gateway's words against the tiles' clocks, setup bounded
  set_multicycle_path -setup 2 -through $gateway_words -to [get_clocks clk_cluster]
  # the gateway's words against the tiles' clocks, no hold
  set_false_path -hold -through $gateway_words -to [get_clocks clk_cluster]
}

# links between tiles
# A tile's north receive clock inside the cluster is clk_cluster forwarded by the tile above, and the
# tile's views time the data of its other sides against it. A tile forwards its south clock about
# 40 ps after its north data, so the tile below's words missed hold by 9 to 10 ps against that clock
# at FF (flow extraction of the layout after 2de25b7) with the tiles' clocks within 7 ps of one
# another, between abutted pins where no buffer fits. The switch takes data and clock from one side
# with one select register, so those words are never captured by the north side's clock (bench run
# +test=switch_quiet). The north receive clock of each tile whose north side faces another tile is a
# clock of its own, and between the other sides' words of its network and that clock setup is bounded
# at two periods and hold is not checked, as for the gateway's clock above.
set north_clocks {}
set south_words {}
foreach tile [get_cells -quiet -filter "ref_name == dspc_tile"] {
  if {[string is true -strict [get_property $tile is_hierarchical]]} {
    continue
  }
  set tile_name [get_name $tile]
  foreach network {1 2} {
    set pin [get_pins $tile_name/north_net${network}_rx_clk]
    set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {![llength $drivers] || [get_property [get_cells -of_objects $drivers] ref_name] ne "dspc_tile"} {
      continue
    }
    set name ${tile_name}_north_net${network}_rx_clk
    create_generated_clock -name $name -source [get_ports clk_cluster] -master_clock clk_cluster -divide_by 1 $pin
    set_clock_uncertainty -setup 40 [get_clocks $name]
    set_clock_uncertainty -hold 8 [get_clocks $name]
    # the other sides' words of the same network, against this clock
    set words [get_pins "$tile_name/south_net${network}_rx_data* $tile_name/south_net${network}_rx_valid \
      $tile_name/spine_net${network}_rx_data* $tile_name/spine_net${network}_rx_valid \
      $tile_name/outer_net${network}_rx_data* $tile_name/outer_net${network}_rx_valid"]
    # other sides' words against a tile's north clock, setup bounded
    set_multicycle_path -setup 2 -through $words -to [get_clocks $name]
    # other sides' words against a tile's north clock, no hold
    set_false_path -hold -through $words -to [get_clocks $name]
  }
}

# link inputs
# In shift the tiles' receive FIFOs are written on the tile clock through the test-mode muxes, so a
# tile's receive clock pins clock nothing. The tiles' views are written in func and time each side's
# words only against receive clock pins, which carry clk_cluster here, forwarded by a neighbouring
# tile or the gateway, so they cannot time the link inputs' hold. Where the tiles are views the link
# inputs are therefore bounded as asynchronous. Flat timing, with the tiles' netlists, times them
# against the FIFOs that shift clocks, with the 0 to 2.0 ns of every other port.
if {[llength $tile_views]} {
  set_max_delay 1000 -ignore_clock_latency -from $link_inputs
  set_false_path -hold -from $link_inputs
}
