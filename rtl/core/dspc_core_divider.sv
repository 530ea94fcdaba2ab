module dspc_core_divider (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic        consume,
  input  logic [31:0] dividend,
  input  logic [31:0] divisor,
  input  logic        is_signed,
  input  logic        want_remainder,
  output logic        done,
  output logic [31:0] result
);

  localparam logic [1:0] STATE_IDLE = 2'd0;
  localparam logic [1:0] STATE_RUN = 2'd1;
  localparam logic [1:0] STATE_FIX = 2'd2;
  localparam logic [1:0] STATE_DONE = 2'd3;

  logic [1:0]  state;
  logic [4:0]  count;
  logic [31:0] remainder;
  logic [31:0] quotient;
  logic [31:0] divisor_magnitude;
  logic        negate_quotient;
  logic        negate_remainder;
  logic        select_remainder;

  logic        dividend_negative;
  logic        divisor_negative;
  logic [33:0] trial;

  assign dividend_negative = is_signed && dividend[31];
  assign divisor_negative = is_signed && divisor[31];
  assign trial = {1'b0, remainder, quotient[31]} - {2'b0, divisor_magnitude};

  assign done = state == STATE_DONE;
  assign result = quotient;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= STATE_IDLE;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (start) begin
            state <= STATE_RUN;
          end
        end

        STATE_RUN: begin
          if (count == 5'd0) begin
            state <= STATE_FIX;
          end
        end

        STATE_FIX: begin
          state <= STATE_DONE;
        end

        default: begin
          if (consume) begin
            state <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    case (state)
      STATE_IDLE: begin
        count <= 5'd31;
        remainder <= 32'b0;
        quotient <= dividend_negative ? -dividend : dividend;
        divisor_magnitude <= divisor_negative ? -divisor : divisor;
        // division by zero leaves the quotient at all ones, which is already the result
        negate_quotient <= (dividend_negative != divisor_negative) && divisor != 32'b0;
        negate_remainder <= dividend_negative;
        select_remainder <= want_remainder;
      end

      STATE_RUN: begin
        count <= count - 5'd1;
        if (trial[33]) begin
          remainder <= {remainder[30:0], quotient[31]};
          quotient <= {quotient[30:0], 1'b0};
        end else begin
          remainder <= trial[31:0];
          quotient <= {quotient[30:0], 1'b1};
        end
      end

      STATE_FIX: begin
        if (select_remainder) begin
          quotient <= negate_remainder ? -remainder : remainder;
        end else if (negate_quotient) begin
          quotient <= -quotient;
        end
      end

      default: begin
      end
    endcase
  end

endmodule
