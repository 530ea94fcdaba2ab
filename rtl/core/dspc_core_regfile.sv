module dspc_core_regfile (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_mode,
  input  logic        write_enable,
  input  logic [4:0]  write_address,
  input  logic [31:0] write_data,
  input  logic [4:0]  read_address_a,
  input  logic [4:0]  read_address_b,
  output logic [31:0] read_data_a,
  output logic [31:0] read_data_b
);

  logic [31:0] values [32];
  logic [31:0] next_value;

  // reset clears every register through its own gate
  assign next_value = rst ? 32'b0 : write_data;

  assign values[0] = 32'b0;
  assign values[30] = 32'b0;
  assign values[31] = 32'b0;

  for (genvar index = 1; index < 30; index++) begin : g_register
    logic        gated_clk;
    logic [31:0] value;

    dspc_clock_gate u_clock_gate (
      .clk(clk),
      .enable(rst || (write_enable && write_address == 5'(index))),
      .test_enable(test_mode),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value <= next_value;
    end

    assign values[index] = value;
  end

  // a register written this cycle reads as its new value
  always_comb begin
    if (write_enable && write_address == read_address_a) begin
      read_data_a = write_data;
    end else begin
      read_data_a = values[read_address_a];
    end

    if (write_enable && write_address == read_address_b) begin
      read_data_b = write_data;
    end else begin
      read_data_b = values[read_address_b];
    end
  end

endmodule
