module dspc_divider (
  input  logic       clk_root,
  input  logic       rst,
  input  logic       test_mode,
  input  logic [1:0] ratio_stored,
  input  logic       loading,
  output logic [1:0] ratio_applied,
  output logic       clk_tile
);

  // ratio code 3 divides by 4, as code 2
  logic [1:0] ratio_target;

  assign ratio_target = ratio_stored[1] ? 2'd2 : ratio_stored;

  // phase within the tile cycle
  logic [1:0] phase;
  logic [1:0] phase_mask;
  logic [1:0] phase_next;
  logic       boundary;

  assign phase_mask = {ratio_applied[1], ratio_applied[1] | ratio_applied[0]};
  assign phase_next = (phase + 2'd1) & phase_mask;
  assign boundary = phase_next == 2'd0;

  // gate enable and ratio change
  // the enable set at one root edge decides whether the next root edge reaches the tile.
  // a change starts where the old ratio would pass an edge and withholds that edge and
  // the following one, so the tile cycle before the change keeps its full length.
  logic       gate_enable;
  logic       changing;
  logic       stop_first;
  logic [1:0] ratio_next;

  always_ff @(posedge clk_root) begin
    if (rst) begin
      ratio_applied <= 2'd0;
      ratio_next <= 2'd0;
      phase <= 2'd0;
      gate_enable <= 1'b1;
      changing <= 1'b0;
      stop_first <= 1'b0;
    end else if (changing) begin
      phase <= 2'd0;
      stop_first <= 1'b0;
      if (stop_first) begin
        gate_enable <= 1'b0;
      end else begin
        changing <= 1'b0;
        ratio_applied <= ratio_next;
        gate_enable <= 1'b1;
      end
    end else if (boundary && loading && ratio_target != ratio_applied) begin
      changing <= 1'b1;
      stop_first <= 1'b1;
      ratio_next <= ratio_target;
      phase <= 2'd0;
      gate_enable <= 1'b0;
    end else begin
      phase <= phase_next;
      gate_enable <= boundary;
    end
  end

  // tile clock
  dspc_clock_gate u_clock_gate (
    .clk(clk_root),
    .enable(gate_enable),
    .test_enable(test_mode),
    .gated_clk(clk_tile)
  );

endmodule
