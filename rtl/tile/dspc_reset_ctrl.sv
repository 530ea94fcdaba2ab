module dspc_reset_ctrl #(
  parameter int CLOSE_CYCLES = dspc_pkg::CLOSE_CYCLES,
  parameter int MINIMUM_RESET_CYCLES = 4
) (
  input  logic clk,
  input  logic rst_n,
  output logic closing,
  output logic rst
);

  localparam int COUNT_WIDTH = $clog2(CLOSE_CYCLES + 1);

  localparam logic [1:0] STATE_RUN = 2'd0;
  localparam logic [1:0] STATE_CLOSE = 2'd1;
  localparam logic [1:0] STATE_RESET = 2'd2;

  // request synchronizer
  logic request_n;
  logic request;

  dspc_sync u_request_sync (
    .clk(clk),
    .async_in(rst_n),
    .sync_out(request_n)
  );

  assign request = ~request_n;

  // sequence
  // counts compare with >= and the spare state code closes, so that any
  // power-up state reaches reset well within the 64 cycles of the power-up pulse
  logic [1:0]             state;
  logic [COUNT_WIDTH-1:0] count;

  always_ff @(posedge clk) begin
    case (state)
      STATE_RUN: begin
        if (request) begin
          state <= STATE_CLOSE;
        end
        count <= '0;
        rst <= 1'b0;
      end

      STATE_CLOSE: begin
        if (count >= COUNT_WIDTH'(CLOSE_CYCLES - 1)) begin
          state <= STATE_RESET;
          count <= '0;
          rst <= 1'b1;
        end else begin
          count <= count + 1'b1;
          rst <= 1'b0;
        end
      end

      STATE_RESET: begin
        if (!request && count >= COUNT_WIDTH'(MINIMUM_RESET_CYCLES - 1)) begin
          state <= STATE_RUN;
          rst <= 1'b0;
        end else begin
          rst <= 1'b1;
        end
        if (count < COUNT_WIDTH'(MINIMUM_RESET_CYCLES - 1)) begin
          count <= count + 1'b1;
        end
      end

      default: begin
        state <= STATE_CLOSE;
        count <= '0;
        rst <= 1'b0;
      end
    endcase
  end

  assign closing = request | (state != STATE_RUN);

endmodule
