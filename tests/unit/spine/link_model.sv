module link_model (
  input  int          id,
  input  logic        clk,
  input  logic        rst,
  input  logic        closing,
  input  logic        test_mode,

  input  logic [31:0] rx_data,
  input  logic        rx_valid,
  input  logic        rx_clk,
  output logic        rx_full,

  output logic [31:0] tx_data,
  output logic        tx_valid,
  output logic        tx_clk,
  input  logic        tx_full
);

  import spine_bench_pkg::*;

  // receiver, popped every cycle into the log
  logic        ready;
  logic [31:0] head;
  logic [5:0]  occupancy;
  logic        hold;

  always @(posedge clk) begin
    hold <= hold_full[id];
  end

  dspc_link_rx #(
    .DEPTH(32),
    .F(dspc_pkg::TILE_FIFO_F)
  ) u_receiver (
    .write_clk(rx_clk),
    .write_valid(rx_valid),
    .write_data(rx_data),
    .clk(clk),
    .rst(rst),
    .test_mode(test_mode),
    .direction_enable(!closing && !hold),
    .full(rx_full),
    .discard(1'b0),
    .pop(ready),
    .ready(ready),
    .head(head),
    .occupancy(occupancy)
  );

  always @(posedge clk) begin
    if (ready) begin
      receive_buffer[id][receive_count[id] % DEPTH] = head;
      receive_count[id]++;
    end
    if (occupancy > 6'd32) begin
      overflow[id]++;
    end
  end

  // transmitter, fed from the send queue
  logic        pending;
  logic [31:0] pending_word;
  logic        push;
  logic        push_stall;

  assign push = pending && !push_stall;

  always @(posedge clk) begin
    if (rst) begin
      pending <= 1'b0;
    end else if (!pending || push) begin
      if (send_count[id] > send_taken[id]) begin
        pending <= 1'b1;
        pending_word <= send_buffer[id][send_taken[id] % DEPTH];
        send_taken[id]++;
      end else begin
        pending <= 1'b0;
      end
    end
  end

  dspc_link_tx #(
    .DIRECTIONS(1)
  ) u_transmitter (
    .clk(clk),
    .rst(rst),
    .test_mode(test_mode),
    .direction_mask(1'b1),
    .push(push),
    .push_data(pending_word),
    .push_stall(push_stall),
    .full_sync(),
    .tx_data(tx_data),
    .tx_valid(tx_valid),
    .tx_clk(tx_clk),
    .tx_full(tx_full)
  );

endmodule
