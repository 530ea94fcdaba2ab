set links {}
foreach side {north south spine outer} {
  foreach network {1 2} {
    lappend links ${side}_net${network}
  }
}

# tile clock
create_clock -name clk -period 1250 [get_ports clk]

# receive clocks, one per link, asynchronous to clk and to each other
foreach link $links {
  create_clock -name ${link}_rx_clk -period 1250 [get_ports ${link}_rx_clk]
}

# The switch takes data and clock from the same direction, with one select register for both
# muxes, so data that enters with one receive clock is never captured by another. Between two
# receive clocks setup is bounded at two periods and hold is not checked. The select changes only
# after a quiet period with every forwarded clock stopped (bench run +test=switch_quiet).
foreach link $links {
  foreach other $links {
    if {$other ne $link} {
      set_multicycle_path -setup 2 -from [get_clocks ${link}_rx_clk] -to [get_clocks ${other}_rx_clk]
      set_false_path -hold -from [get_clocks ${link}_rx_clk] -to [get_clocks ${other}_rx_clk]
    }
  }
}

# forwarded clocks, clk through each transmitter's clock gate
foreach link $links {
  create_generated_clock -name ${link}_tx_clk -source [get_ports clk] -divide_by 1 [get_ports ${link}_tx_clk]
}

set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set macro_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32 */fakeregfile_32x46}]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late 1.10 -cell_delay $macro_cells

# functional mode
# test_mode is static and low in functional mode, so the scan and write-clock muxes pass the functional clocks.
set_case_analysis 0 [get_ports test_mode]
# The write-clock mux is built with a hazard term through which the timer still sees clk, so clk is
# stopped at the write sides' clock pins, which only the receive clocks reach in this mode.
set_sense -type clock -stop_propagation -clocks [get_clocks clk] [get_pins {*u_rx.write_pointer*/CLK *u_storage.u_macro/wclk}]

# port electrical
set_load 10 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# load protocol and status
set_input_delay {*}$outside -max 600 [get_ports load]
set_input_delay {*}$outside -min 0 [get_ports load]
set_output_delay {*}$outside -max 600 [get_ports {loading halted}]
set_output_delay {*}$outside -min 0 [get_ports {loading halted}]

# scan ports, idle in functional mode
set_input_delay {*}$outside -max 600 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max 600 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# link data, against the link clock at the pin
foreach link $links {
  set_input_delay -clock ${link}_rx_clk -max 550 [get_ports "${link}_rx_data[*] ${link}_rx_valid"]
  set_input_delay -clock ${link}_rx_clk -min -20 [get_ports "${link}_rx_data[*] ${link}_rx_valid"]
  set_output_delay -clock ${link}_tx_clk -max 850 [get_ports "${link}_tx_data[*] ${link}_tx_valid"]
  set_output_delay -clock ${link}_tx_clk -min -20 [get_ports "${link}_tx_data[*] ${link}_tx_valid"]
}

# reset
# rst_n is asynchronous at the pin and only enters the reset controller's synchronizer.
set_max_delay 1250 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# full flags
# full crosses between two tiles' clocks and is synchronized at the sender. Each tile's end is bounded to
# 400 ps, which leaves the cluster its share of the flat bound.
set_max_delay 400 -ignore_clock_latency -to [get_ports *_rx_full]
set_false_path -hold -to [get_ports *_rx_full]
set_max_delay 400 -ignore_clock_latency -from [get_ports *_tx_full]
set_false_path -hold -from [get_ports *_tx_full]

# receive FIFOs
# The Gray write pointer crosses from the write clock into the read side's synchronizer.
set_max_delay 1250 -ignore_clock_latency -from [get_cells *write_pointer_gray*] -to [get_pins *u_pointer_sync.stage_1*/D]
set_false_path -hold -from [get_cells *write_pointer_gray*] -to [get_pins *u_pointer_sync.stage_1*/D]
# The write side leaves reset 16 cycles after the read side while every forwarded clock is stopped.
set_max_delay 1250 -ignore_clock_latency -from [get_cells *write_hold\$*] -to [get_cells *write_pointer*]
set_false_path -hold -from [get_cells *write_hold\$*] -to [get_cells *write_pointer*]

# switch selects
# A select changes only at the end of a 20-cycle quiet period with full shown on every direction,
# so no forwarded clock runs through the muxes while their select settles. The paths from the select
# registers into the receive clocks' domains are bounded and not held.
set_max_delay 1250 -ignore_clock_latency -from [get_cells *u_switch.select*] -to [get_clocks *_rx_clk]
set_false_path -hold -from [get_cells *u_switch.select*] -to [get_clocks *_rx_clk]
