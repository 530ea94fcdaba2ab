`timescale 1ps/1ps

module link_neighbour #(
  parameter int SEED = 1
) (
  input  logic        clk,
  input  logic        rst,

  output logic [31:0] tx_data,
  output logic        tx_valid,
  output logic        tx_clk,
  input  logic        tx_full,

  input  logic [31:0] rx_data,
  input  logic        rx_valid,
  input  logic        rx_clk,
  output logic        rx_full
);

  localparam int FULL_DELAY = 1000;

  logic [31:0] send_queue [$];
  logic [31:0] received [$];
  int          send_percent = 100;
  int          pop_percent = 100;
  logic        receive_enable = 1'b1;
  int unsigned random_state = SEED;

  function automatic int unsigned next_random();
    random_state = random_state * 1103515245 + 12345;
    return random_state >> 8;
  endfunction

  // sender towards the tile, data behind the forwarded clock
  logic        push;
  logic [31:0] push_data;
  logic        push_stall;
  logic [31:0] sender_data;
  logic        sender_valid;
  logic        sender_clk;
  logic        sender_full;

  always @(negedge clk) begin
    push <= !rst && !push_stall && send_queue.size() > 0 && int'(next_random() % 100) < send_percent;
    push_data <= send_queue.size() > 0 ? send_queue[0] : 32'd0;
  end

  always @(posedge clk) begin
    if (push) begin
      void'(send_queue.pop_front());
    end
  end

  dspc_link_tx #(
    .DIRECTIONS(1)
  ) u_tx (
    .clk(clk),
    .rst(rst),
    .test_mode(1'b0),
    .direction_mask(1'b1),
    .push(push),
    .push_data(push_data),
    .push_stall(push_stall),
    .full_sync(),
    .tx_data(sender_data),
    .tx_valid(sender_valid),
    .tx_clk(sender_clk),
    .tx_full(sender_full)
  );

  assign #300 tx_data = sender_data;
  assign #300 tx_valid = sender_valid;
  assign #100 tx_clk = sender_clk;
  assign #FULL_DELAY sender_full = tx_full;

  // receiver from the tile
  logic [31:0] receiver_data;
  logic        receiver_valid;
  logic        receiver_clk;
  logic        receiver_full;
  logic        pop;
  logic        ready;
  logic [31:0] head;

  assign #300 receiver_data = rx_data;
  assign #300 receiver_valid = rx_valid;
  assign #100 receiver_clk = rx_clk;
  assign #FULL_DELAY rx_full = receiver_full;

  dspc_link_rx #(
    .DEPTH(32),
    .F(dspc_pkg::TILE_FIFO_F),
    .DIRECTIONS(1)
  ) u_rx (
    .write_clk(receiver_clk),
    .write_valid(receiver_valid),
    .write_data(receiver_data),
    .clk(clk),
    .rst(rst),
    .test_mode(1'b0),
    .direction_enable(receive_enable),
    .full(receiver_full),
    .discard(1'b0),
    .pop(pop),
    .ready(ready),
    .head(head),
    .occupancy()
  );

  always @(negedge clk) begin
    pop <= ready && int'(next_random() % 100) < pop_percent;
  end

  always @(posedge clk) begin
    if (pop) begin
      received.push_back(head);
    end
  end

endmodule
