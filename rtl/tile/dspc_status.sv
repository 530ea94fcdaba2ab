module dspc_status (
  input  logic        clk,
  input  logic        rst,
  input  logic        counter_clear,

  input  logic [5:0]  net1_occupancy,
  input  logic [5:0]  net2_occupancy,
  input  logic [3:0]  net1_full,
  input  logic [3:0]  net2_full,

  input  logic        read,
  input  logic [11:0] address,
  output logic [31:0] read_data
);

  // cycle counter
  logic [31:0] cycles;

  always_ff @(posedge clk) begin
    if (rst || counter_clear) begin
      cycles <= '0;
    end else begin
      cycles <= cycles + 1'b1;
    end
  end

  // register read
  logic [31:0] value;

  always_comb begin
    case ({address[11:2], 2'b00})
      dspc_pkg::STATUS_OCCUPANCY_NET1: value = {26'd0, net1_occupancy};
      dspc_pkg::STATUS_OCCUPANCY_NET2: value = {26'd0, net2_occupancy};
      dspc_pkg::STATUS_FULL: value = {24'd0, net2_full, net1_full};
      dspc_pkg::STATUS_CYCLES: value = cycles;
      default: value = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (read) begin
      read_data <= value;
    end
  end

endmodule
