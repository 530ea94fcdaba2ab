module dspc_gateway_tile (
  input  logic        clk,
  input  logic        rst,
  input  logic        timeout_enable,

  input  logic        push,
  input  logic        push_drop,
  input  logic [31:0] push_word,
  output logic        push_free,
  output logic        halted_drop,
  input  logic        load_write,
  input  logic        divide_write,
  input  logic [1:0]  divide_ratio,

  output logic        load,
  input  logic        loading,
  input  logic        halted,
  output logic [1:0]  ratio_stored,
  input  logic [1:0]  ratio_applied,

  output logic        send,
  output logic [31:0] send_word,
  input  logic        send_stall,
  input  logic        received,

  input  logic [7:0]  status_address,
  output logic [31:0] status_word
);

  import dspc_pkg::*;

  // load handshake
  localparam logic [1:0] LOAD_IDLE = 2'd0;
  localparam logic [1:0] LOAD_WAIT_LOW = 2'd1;
  localparam logic [1:0] LOAD_WAIT_HIGH = 2'd2;
  localparam logic [1:0] LOAD_PENDING = 2'd3;

  // The tile sees a load request only as a rising edge of load sampled on its divided clock.
  // After the handshake load therefore stays low for 7 clk_cluster cycles, one more than the
  // longest gap between tile edges (a divide-by-4 cycle and the two edges that a ratio change
  // withholds), and a LOAD written sooner waits in LOAD_PENDING with the tile's words held.
  localparam int LOW_CYCLES = 7;

  logic [1:0] load_state;
  logic [2:0] low_count;
  logic       low_done;
  logic       load_pending;

  assign low_done = !load && low_count == 3'(LOW_CYCLES - 1);
  assign load_pending = load_state == LOAD_PENDING;

  always_ff @(posedge clk) begin
    if (rst) begin
      low_count <= 3'(LOW_CYCLES - 1);
    end else if (load) begin
      low_count <= 3'd0;
    end else if (!low_done) begin
      low_count <= low_count + 3'd1;
    end
  end

  // a LOAD written while load is still high does not restart the handshake. The tile
  // would see no new rising edge, and it has been sent nothing since the first one.
  always_ff @(posedge clk) begin
    if (rst) begin
      load_state <= LOAD_IDLE;
      load <= 1'b0;
    end else begin
      case (load_state)
        LOAD_IDLE: begin
          if (load_write && low_done) begin
            load_state <= LOAD_WAIT_LOW;
            load <= 1'b1;
          end else if (load_write) begin
            load_state <= LOAD_PENDING;
          end
        end

        LOAD_PENDING: begin
          if (low_done) begin
            load_state <= LOAD_WAIT_LOW;
            load <= 1'b1;
          end
        end

        LOAD_WAIT_LOW: begin
          if (!loading) begin
            load_state <= LOAD_WAIT_HIGH;
          end
        end

        LOAD_WAIT_HIGH: begin
          if (loading) begin
            load_state <= LOAD_IDLE;
            load <= 1'b0;
          end
        end

        default: begin
          load_state <= LOAD_IDLE;
          load <= 1'b0;
        end
      endcase
    end
  end

  // holding register
  logic        holding_valid;
  logic [31:0] holding_word;
  logic [11:0] waited;
  logic        holding_halted;
  logic        holding_timeout;
  logic        holding_drop;

  // halted is ignored during the handshake because the tile clears it only once it sees load
  assign halted_drop = halted && !load && !load_pending;

  assign send = holding_valid && !load && !load_pending && !halted && !send_stall;
  assign send_word = holding_word;
  assign holding_halted = holding_valid && halted_drop;
  assign holding_timeout = holding_valid && timeout_enable && (waited == 12'(TIMEOUT_CYCLES - 1)) && !send;
  assign holding_drop = holding_halted || holding_timeout;
  assign push_free = !holding_valid || send || holding_drop;

  always_ff @(posedge clk) begin
    if (rst) begin
      holding_valid <= 1'b0;
      waited <= 12'd0;
    end else if (push) begin
      holding_valid <= 1'b1;
      waited <= 12'd0;
    end else if (load_write || send || holding_drop) begin
      holding_valid <= 1'b0;
      waited <= 12'd0;
    end else if (holding_valid && waited != 12'(TIMEOUT_CYCLES - 1)) begin
      waited <= waited + 12'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      holding_word <= push_word;
    end
  end

  // divider ratio
  always_ff @(posedge clk) begin
    if (rst) begin
      ratio_stored <= 2'd0;
    end else if (divide_write) begin
      ratio_stored <= divide_ratio;
    end
  end

  // counters
  logic [31:0] dropped_count;
  logic [31:0] sent_count;
  logic [31:0] received_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      dropped_count <= 32'd0;
      sent_count <= 32'd0;
      received_count <= 32'd0;
    end else begin
      dropped_count <= dropped_count + 32'(push_drop) + 32'(holding_drop);
      sent_count <= sent_count + 32'(send);
      received_count <= received_count + 32'(received);
    end
  end

  // status words
  always_comb begin
    case (status_address)
      STAT_STATE: status_word = {22'd0, ratio_stored, 2'd0, ratio_applied, 1'b0, halted, loading, load || load_pending};
      STAT_DROPPED: status_word = dropped_count;
      STAT_SENT: status_word = sent_count;
      STAT_RECEIVED: status_word = received_count;
      default: status_word = 32'd0;
    endcase
  end

endmodule
