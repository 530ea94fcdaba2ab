# shift clock
create_clock -name clk -period 5000 [get_ports clk]

set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set macro_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32 */fakeregfile_32x46}]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late 1.10 -cell_delay $macro_cells

# scan shift
# Shift mode holds test_mode and scan_en high, so every register, the write sides included, is
# clocked from clk and loads its scan input.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# port electrical
set_load 10 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# every other port against clk
# The receive clock pins carry no clock in shift mode, because the write-clock muxes select clk.
set quiet [get_ports {clk rst_n test_mode scan_en *_tx_full}]
set inputs {}
foreach port [all_inputs] {
  if {[lsearch -exact $quiet $port] < 0} {
    lappend inputs $port
  }
}
set_input_delay {*}$outside -max 2000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 2000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# reset
# rst_n is asynchronous at the pin and only enters the reset controller's synchronizer.
set_max_delay 1250 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# full flags
# full comes from a neighbour's receive side and enters a synchronizer in every mode, so it keeps the
# bound of the functional constraints and has no hold requirement.
set_max_delay 400 -ignore_clock_latency -from [get_ports *_tx_full]
set_false_path -hold -from [get_ports *_tx_full]
