module dspc_gateway_arbiter (
  input  logic             clk,
  input  logic             rst,
  input  logic             hold,

  input  logic [7:0]       word_valid,
  input  logic [7:0][31:0] word,
  output logic [7:0]       word_pop,
  input  logic             reply_valid,
  input  logic [63:0]      reply_beat,
  output logic             reply_taken,

  output logic             beat_valid,
  output logic [63:0]      beat,
  input  logic             beat_ready
);

  import dspc_pkg::*;

  // round robin over the eight tiles, then the status replies
  logic [8:0] request;
  logic [8:0] last;
  logic [8:0] after_last;
  logic [8:0] upper;
  logic [8:0] candidates;
  logic [8:0] grant;
  logic       advance;
  logic       take;

  assign request = {reply_valid, word_valid} & {9{!hold}};

  always_comb begin
    after_last = 9'd0;
    for (int source = 1; source < 9; source++) begin
      after_last[source] = after_last[source - 1] | last[source - 1];
    end
  end

  assign upper = request & after_last;
  assign candidates = (upper != 9'd0) ? upper : request;
  assign grant = candidates & (~candidates + 9'd1);
  assign advance = !beat_valid || beat_ready;
  assign take = advance && (request != 9'd0);

  assign word_pop = take ? grant[7:0] : 8'd0;
  assign reply_taken = take && grant[8];

  always_ff @(posedge clk) begin
    if (rst) begin
      last <= 9'h100;
    end else if (take) begin
      last <= grant;
    end
  end

  // outbound beat
  logic [63:0] beat_next;

  always_comb begin
    beat_next = grant[8] ? reply_beat : 64'd0;
    for (int source = 0; source < 8; source++) begin
      if (grant[source]) begin
        beat_next = beat_next | {KIND_WORD, 25'd0, 3'(source), word[source]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
    end else if (advance) begin
      beat_valid <= take;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      beat <= beat_next;
    end
  end

endmodule
