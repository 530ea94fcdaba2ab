module dspc_clock_mux (
  input  logic clk_0,
  input  logic clk_1,
  input  logic select,
  output logic clk_out
);

  // kit cells with fixed names, so that synthesis adds no hazard term and the
  // constraints can find the mux; select is static or changes only while both clocks are low
  logic select_n;

  INVx1_ASAP7_75t_R u_select_inverter (
    .A(select),
    .Y(select_n)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1(clk_0),
    .A2(select_n),
    .B1(clk_1),
    .B2(select),
    .Y(clk_out)
  );

endmodule
