module dspc_gateway_dispatch (
  input  logic            clk,
  input  logic            rst,
  input  logic            hold,

  input  logic            beat_valid,
  input  logic [63:0]     beat,
  output logic            beat_ready,

  output logic [7:0]      word_push,
  output logic [7:0]      word_drop,
  output logic [31:0]     word,
  input  logic [7:0]      word_free,
  input  logic [7:0]      halted_drop,
  output logic [7:0]      load_write,
  output logic [7:0]      divide_write,
  output logic            timeout_enable,

  output logic [7:0]      status_address,
  input  logic [7:0][31:0] status_word,
  output logic            reply_valid,
  output logic [63:0]     reply_beat,
  input  logic            reply_taken
);

  import dspc_pkg::*;

  // head of the inbound buffer
  logic        head_valid;
  logic [63:0] head;
  logic [3:0]  kind;
  logic [2:0]  tile;
  logic [7:0]  address;
  logic [7:0]  tile_select;

  assign kind = head[63:60];
  assign tile = head[34:32];
  assign address = head[47:40];
  assign tile_select = 8'd1 << tile;

  // decode
  logic is_word;
  logic is_register;
  logic is_status;
  logic reply_free;
  logic take;

  assign is_word = head_valid && !hold && kind == KIND_WORD;
  assign is_register = head_valid && !hold && kind == KIND_REGISTER_WRITE;
  assign is_status = head_valid && !hold && kind == KIND_STATUS_REQUEST;
  assign reply_free = !reply_valid || reply_taken;

  always_comb begin
    take = head_valid && !hold;
    if (kind == KIND_WORD) begin
      take = take && (halted_drop[tile] || word_free[tile]);
    end else if (kind == KIND_STATUS_REQUEST) begin
      take = take && reply_free;
    end
  end

  assign beat_ready = !hold && (!head_valid || take);

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
    end else if (beat_ready) begin
      head_valid <= beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_ready && beat_valid) begin
      head <= beat;
    end
  end

  // words
  assign word = head[31:0];
  assign word_drop = (is_word && halted_drop[tile]) ? tile_select : 8'd0;
  assign word_push = (is_word && !halted_drop[tile] && word_free[tile]) ? tile_select : 8'd0;

  // register writes
  assign load_write = (is_register && address == REG_LOAD) ? tile_select : 8'd0;
  assign divide_write = (is_register && address == REG_DIVIDE) ? tile_select : 8'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      timeout_enable <= 1'b0;
    end else if (is_register && address == REG_TIMEOUT) begin
      timeout_enable <= head[0];
    end
  end

  // status replies
  logic [31:0] reply_word;

  assign status_address = address;

  always_comb begin
    if (address == STAT_TIMEOUT) begin
      reply_word = {31'd0, timeout_enable};
    end else begin
      reply_word = status_word[tile];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      reply_valid <= 1'b0;
    end else if (is_status && reply_free) begin
      reply_valid <= 1'b1;
    end else if (reply_taken) begin
      reply_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (is_status && reply_free) begin
      reply_beat <= {KIND_STATUS_REPLY, 12'd0, address, 5'd0, tile, reply_word};
    end
  end

endmodule
