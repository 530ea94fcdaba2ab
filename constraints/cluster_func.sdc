set_units -time ps -capacitance fF

# cluster clock
create_clock -name clk_cluster -period 1250 [get_ports clk_cluster]
set_clock_uncertainty -setup 40 [get_clocks clk_cluster]
set_clock_uncertainty -hold 8 [get_clocks clk_cluster]

# fabric clock
create_clock -name clk_fabric -period 1000 [get_ports clk_fabric]
set_clock_uncertainty -setup 30 [get_clocks clk_fabric]
set_clock_uncertainty -hold 8 [get_clocks clk_fabric]

# link receive clocks
foreach port [get_ports *_rx_clk] {
  set name [get_name $port]
  create_clock -name $name -period 1250 $port
  set_clock_uncertainty -setup 40 [get_clocks $name]
  set_clock_uncertainty -hold 8 [get_clocks $name]
}

# forwarded clocks
foreach port [get_ports *_tx_clk] {
  set name [get_name $port]
  create_generated_clock -name $name -source [get_ports clk_cluster] -master_clock clk_cluster -divide_by 1 $port
  set_clock_uncertainty -setup 40 [get_clocks $name]
  set_clock_uncertainty -hold 8 [get_clocks $name]
}

# test straps
# func holds the test-mode clock muxes on their functional inputs and the scan flops on their data pins.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# ports
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_64x64]

source /opt/signoff/sdc.tcl

# links, data against the forwarded clock at the pin
foreach port [get_ports *_rx_clk] {
  set link [string range [get_name $port] 0 end-7]
  set inputs [get_ports "${link}_rx_data* ${link}_rx_valid"]
  set_input_delay -clock [get_name $port] -max 500 $inputs
  set_input_delay -clock [get_name $port] -min 0 $inputs
}
foreach port [get_ports *_tx_clk] {
  set link [string range [get_name $port] 0 end-7]
  set outputs [get_ports "${link}_tx_data* ${link}_tx_valid"]
  set_output_delay -clock [get_name $port] -max 750 $outputs
  set_output_delay -clock [get_name $port] -min 0 $outputs
}

# receive clocks against the others
# The tile's views time each side's inputs against the receive clocks of every side and against the
# tile clock, which the switch never selects together. No path of this level crosses between a
# receive clock and another clock, so between each such pair setup is bounded at two periods and
# hold is not checked.
set receive_clocks [get_clocks *_rx_clk]
foreach clock [concat [get_clocks clk_cluster] $receive_clocks] {
  foreach other [concat [get_clocks clk_cluster] $receive_clocks] {
    if {[get_name $other] ne [get_name $clock]} {
      set_multicycle_path -setup 2 -from $clock -to $other
      set_false_path -hold -from $clock -to $other
    }
  }
}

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

# pass-through bus
set fabric [at_mean_arrival clk_fabric]
set_input_delay {*}$fabric -max 500 [get_ports {pass_south_in* pass_north_in*}]
set_input_delay {*}$fabric -min 0 [get_ports {pass_south_in* pass_north_in*}]
set_output_delay {*}$fabric -max 500 [get_ports {pass_south_out* pass_north_out*}]
set_output_delay {*}$fabric -min 0 [get_ports {pass_south_out* pass_north_out*}]

# stream ports
set stream_inputs [get_ports {s_axis_tdata* s_axis_tvalid m_axis_tready}]
set stream_outputs [get_ports {s_axis_tready m_axis_tdata* m_axis_tvalid}]
set_input_delay {*}$fabric -max 450 $stream_inputs
set_input_delay {*}$fabric -min 0 $stream_inputs
set_output_delay {*}$fabric -max 450 $stream_outputs
set_output_delay {*}$fabric -min 0 $stream_outputs

# resets
# both resets are asynchronous at the port and released by synchronizers in each domain, so only a bound applies.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_cluster_n rst_fabric_n}]
set_false_path -hold -from [get_ports {rst_cluster_n rst_fabric_n}]

# scan inputs
# scan_en is held at 0 in func, so the scan inputs carry no data there and are only bounded, into the tiles and into the first flop of each spine chain.
set_max_delay 1000 -ignore_clock_latency -from [get_ports scan_in*]
set_false_path -hold -from [get_ports scan_in*]

# scan outputs
# each scan output follows the last flop of its chain, which in func is an ordinary register, so the outputs are bounded like the inputs.
set_max_delay 1000 -ignore_clock_latency -to [get_ports scan_out*]
set_false_path -hold -to [get_ports scan_out*]

# full wires at the cluster edge
# full is asynchronous at both ends of a link, so its wires are bounded and not timed. Each bound runs from the receiving tile's full register and so holds that tile's 0.40 ns: 0.65 ns to an rx_full port, and 0.25 ns from a tx_full port to the tile pin.
set_max_delay 650 -ignore_clock_latency -to [get_ports *_rx_full]
set_false_path -hold -to [get_ports *_rx_full]
set_max_delay 250 -ignore_clock_latency -from [get_ports *_tx_full] -to [get_pins u_tile_*/*_tx_full]
set_false_path -hold -from [get_ports *_tx_full]

# full wires between tiles
# 0.40 ns in the receiving tile and 0.50 ns of wire, across the spine or a channel.
set_max_delay 900 -ignore_clock_latency -through [get_pins u_tile_*/*_rx_full] -to [get_pins u_tile_*/*_tx_full]
set_false_path -hold -through [get_pins u_tile_*/*_rx_full] -to [get_pins u_tile_*/*_tx_full]

# full wires to and from the gateway
# the gateway end takes a tile end's 0.40 ns on top of the wire. From a tile to the gateway's synchronizer that would be 1.30 ns, so the bound stops at the cluster's ceiling of 1.0 ns.
set_max_delay 1000 -ignore_clock_latency -through [get_pins u_tile_*/spine_net2_rx_full]
set_false_path -hold -through [get_pins u_tile_*/spine_net2_rx_full]
set_max_delay 900 -ignore_clock_latency -to [get_pins u_tile_*/spine_net2_tx_full]
set_false_path -hold -to [get_pins u_tile_*/spine_net2_tx_full]

# stream buffer crossings
# the Gray pointers and reset handshakes of the two 64x64 buffers cross between the asynchronous fabric and cluster clocks. They are bounded under one fabric period so that two pointer values never overtake each other.
set_max_delay 800 -ignore_clock_latency -from [get_clocks clk_fabric] -to [get_clocks clk_cluster]
set_max_delay 800 -ignore_clock_latency -from [get_clocks clk_cluster] -to [get_clocks clk_fabric]
set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_cluster]
set_false_path -hold -from [get_clocks clk_cluster] -to [get_clocks clk_fabric]

# gateway receive FIFOs
# The write side leaves reset 16 cycles after the read side while the tile's forwarded clock is
# stopped (the link model's reset case passes with 13), as in the tile's own FIFOs.
set_max_delay 1000 -ignore_clock_latency -from [get_cells {u_gateway.g_link*write_hold$*}] -to [get_cells {u_gateway.g_link*write_pointer*}]
set_false_path -hold -from [get_cells {u_gateway.g_link*write_hold$*}] -to [get_cells {u_gateway.g_link*write_pointer*}]
