module dspc_pass_station (
  input  logic         clk,
  input  logic [287:0] data_in,
  output logic [287:0] data_out
);

  always_ff @(posedge clk) begin
    data_out <= data_in;
  end

endmodule
