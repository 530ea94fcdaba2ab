module dspc_reset_ctrl #(
  parameter int CLOSE_CYCLES = dspc_pkg::CLOSE_CYCLES,
  parameter int MINIMUM_RESET_CYCLES = 4
) (
  input  logic clk,
  input  logic rst_n,
  output logic closing,
  output logic rst
);

  // request synchronizer
  logic request_n;
  logic request;

  dspc_sync u_request_sync (
    .clk(clk),
    .async_in(rst_n),
    .sync_out(request_n)
  );

  assign request = ~request_n;

  // The sequence is built from delay lines rather than a counter, so that a
  // netlist started from unknown state reaches known values while the request
  // is held: every register below is loaded from the request alone.
  logic                            hold;
  logic [CLOSE_CYCLES-1:0]         close_line;
  logic [MINIMUM_RESET_CYCLES-1:0] reset_line;
  logic                            release_ready;

  assign release_ready = reset_line[MINIMUM_RESET_CYCLES-1] & ~request;

  // request held until its reset has run
  always_ff @(posedge clk) begin
    hold <= request | (hold & ~release_ready);
  end

  // closing time before reset
  always_ff @(posedge clk) begin
    if (hold) begin
      close_line <= {close_line[CLOSE_CYCLES-2:0], 1'b1};
    end else begin
      close_line <= '0;
    end
  end

  // shortest reset
  always_ff @(posedge clk) begin
    if (close_line[CLOSE_CYCLES-1]) begin
      reset_line <= {reset_line[MINIMUM_RESET_CYCLES-2:0], 1'b1};
    end else begin
      reset_line <= '0;
    end
  end

  assign closing = request | hold;
  assign rst = close_line[CLOSE_CYCLES-1];

endmodule
