module dspc_clock_mux (
  input  logic clk_0,
  input  logic clk_1,
  input  logic select,
  output logic clk_out
);

  // select is static or changes only while both clocks are low
  assign clk_out = select ? clk_1 : clk_0;

endmodule
