module dspc_link_tx #(
  parameter int DIRECTIONS = 4
) (
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         test_mode,
  input  logic [DIRECTIONS-1:0]        direction_mask,
  input  logic                         push,
  input  logic [31:0]                  push_data,
  output logic                         push_stall,
  output logic [DIRECTIONS-1:0]        full_sync,

  output logic [DIRECTIONS-1:0][31:0]  tx_data,
  output logic [DIRECTIONS-1:0]        tx_valid,
  output logic [DIRECTIONS-1:0]        tx_clk,
  input  logic [DIRECTIONS-1:0]        tx_full
);

  // output register
  // each direction has its own copy, placed beside the pins of its side
  always_ff @(posedge clk) begin
    for (int direction = 0; direction < DIRECTIONS; direction++) begin
      if (rst) begin
        tx_valid[direction] <= 1'b0;
      end else begin
        tx_valid[direction] <= push & direction_mask[direction];
      end
      if (push && direction_mask[direction]) begin
        tx_data[direction] <= push_data;
      end
    end
  end

  // forwarded clocks
  for (genvar direction = 0; direction < DIRECTIONS; direction++) begin : g_direction
    dspc_clock_gate u_clock_gate (
      .clk(clk),
      .enable(tx_valid[direction]),
      .test_enable(test_mode),
      .gated_clk(tx_clk[direction])
    );
  end

  // full from the receivers
  dspc_sync #(
    .WIDTH(DIRECTIONS)
  ) u_full_sync (
    .clk(clk),
    .async_in(tx_full),
    .sync_out(full_sync)
  );

  // the stall is taken from the second synchronizer stage with no further register,
  // because F and the switch's quiet period count exactly two sender cycles here
  assign push_stall = rst | (|(full_sync & direction_mask));

endmodule
