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

# every port but the link inputs
set cluster [at_mean_arrival clk_cluster]
set link_inputs [get_ports {*_rx_data* *_rx_valid}]
set inputs {}
foreach port [all_inputs -no_clocks] {
  if {[lsearch -exact $link_inputs $port] < 0} {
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

# receive sides of the tiles
# A tile's views time each side's data and valid against the receive clocks of every side, and inside
# the cluster most of those clocks are clk_cluster forwarded by another tile or by the gateway. The
# switch takes data and clock from one side with one select register, so data that enters one side is
# never captured by another side's clock (bench run +test=switch_quiet). Each receive clock pin that is
# driven from inside the cluster gets a clock of its own, and between a side's data and another side's
# clock setup is bounded at two periods and hold is not checked. Flat timing, where the tiles are no
# leaf cells, resolves the select by case analysis instead.
set tile_sides {north south spine outer}
set side_clocks {}
set side_data {}
foreach tile [get_cells -quiet -filter "ref_name == dspc_tile"] {
  if {[string is true -strict [get_property $tile is_hierarchical]]} {
    continue
  }
  set tile_name [get_name $tile]
  foreach net {1 2} {
    foreach side $tile_sides {
      set pin [get_pins $tile_name/${side}_net${net}_rx_clk]
      set port_driven 0
      set clock {}
      foreach start [get_fanin -to $pin -startpoints_only -flat] {
        if {[string match *_rx_clk [get_name $start]] && [llength [get_ports -quiet [get_name $start]]]} {
          set port_driven 1
          set clock [get_clocks -quiet [get_name $start]]
        }
      }
      if {!$port_driven} {
        set name ${tile_name}_${side}_net${net}_rx_clk
        create_generated_clock -name $name -source [get_ports clk_cluster] -master_clock clk_cluster -divide_by 1 $pin
        set_clock_uncertainty -setup 40 [get_clocks $name]
        set_clock_uncertainty -hold 8 [get_clocks $name]
        set clock [get_clocks $name]
      }
      dict lappend side_clocks "$side $net" {*}$clock
      dict lappend side_data "$side $net" {*}[get_pins "$tile_name/${side}_net${net}_rx_data* $tile_name/${side}_net${net}_rx_valid"]
    }
  }
}
foreach key [dict keys $side_clocks] {
  lassign $key side net
  set other_data {}
  foreach other $tile_sides {
    if {$other ne $side} {
      lappend other_data {*}[dict get $side_data "$other $net"]
    }
  }
  if {[llength [dict get $side_clocks $key]]} {
    set_multicycle_path -setup 2 -through $other_data -to [dict get $side_clocks $key]
    set_false_path -hold -through $other_data -to [dict get $side_clocks $key]
  }
}

# link inputs
# In shift the link data and valid inputs reach only the tiles' receive FIFOs and the data pins of registers that load their scan inputs, so they are taken as asynchronous there. The tiles' views would time them against the tile clock, which arrives a tile's insertion delay after the spine's mean.
set_max_delay 1000 -ignore_clock_latency -from $link_inputs
set_false_path -hold -from $link_inputs
