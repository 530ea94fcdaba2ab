module dspc_gateway (
  input  logic             clk_cluster,
  input  logic             clk_fabric,
  input  logic             rst_cluster_n,
  input  logic             rst_fabric_n,
  input  logic             test_mode,
  output logic             cluster_rst,
  output logic             tile_rst_n,

  input  logic [63:0]      s_axis_tdata,
  input  logic             s_axis_tvalid,
  output logic             s_axis_tready,
  output logic [63:0]      m_axis_tdata,
  output logic             m_axis_tvalid,
  input  logic             m_axis_tready,

  output logic [7:0]       load,
  input  logic [7:0]       loading,
  input  logic [7:0]       halted,
  output logic [7:0][1:0]  ratio_stored,
  input  logic [7:0][1:0]  ratio_applied,

  output logic [7:0][31:0] tx_data,
  output logic [7:0]       tx_valid,
  output logic [7:0]       tx_clk,
  input  logic [7:0]       tx_full,
  input  logic [7:0][31:0] rx_data,
  input  logic [7:0]       rx_valid,
  input  logic [7:0]       rx_clk,
  output logic [7:0]       rx_full
);

  import dspc_pkg::*;

  // cluster side reset
  logic cluster_closing;

  dspc_reset_ctrl u_cluster_reset (
    .clk(clk_cluster),
    .rst_n(rst_cluster_n),
    .closing(cluster_closing),
    .rst(cluster_rst)
  );

  // The tiles take the request as the cluster side holds it, at least 24 root
  // cycles long, so that a tile at divide-by-4 cannot miss a short pulse.
  always_ff @(posedge clk_cluster) begin
    tile_rst_n <= ~cluster_closing;
  end

  // fabric side reset
  // the raw cluster reset is synchronized here as well, so that the fabric side
  // closes its ports within 3 cycles instead of waiting for the cluster side.
  logic fabric_rst_n;
  logic fabric_rst;
  logic cluster_running;
  logic fabric_close;

  dspc_sync u_fabric_reset_sync (
    .clk(clk_fabric),
    .async_in(rst_fabric_n),
    .sync_out(fabric_rst_n)
  );

  dspc_sync u_cluster_reset_sync (
    .clk(clk_fabric),
    .async_in(rst_cluster_n),
    .sync_out(cluster_running)
  );

  assign fabric_rst = ~fabric_rst_n;
  assign fabric_close = ~cluster_running;

  // inbound buffer
  logic        inbound_valid;
  logic [63:0] inbound_beat;
  logic        inbound_ready;

  dspc_stream_fifo u_inbound_buffer (
    .write_clk(clk_fabric),
    .write_rst(fabric_rst),
    .write_close(fabric_close),
    .write_valid(s_axis_tvalid),
    .write_data(s_axis_tdata),
    .write_ready(s_axis_tready),
    .read_clk(clk_cluster),
    .read_rst(cluster_rst),
    .read_close(cluster_closing),
    .read_valid(inbound_valid),
    .read_data(inbound_beat),
    .read_ready(inbound_ready)
  );

  // dispatch
  logic [7:0]       word_push;
  logic [7:0]       word_drop;
  logic [31:0]      word;
  logic [7:0]       word_free;
  logic [7:0]       halted_drop;
  logic [7:0]       load_write;
  logic [7:0]       divide_write;
  logic             timeout_enable;
  logic [7:0]       status_address;
  logic [7:0][31:0] status_word;
  logic             reply_valid;
  logic [63:0]      reply_beat;
  logic             reply_taken;

  dspc_gateway_dispatch u_dispatch (
    .clk(clk_cluster),
    .rst(cluster_rst),
    .hold(cluster_closing),
    .beat_valid(inbound_valid),
    .beat(inbound_beat),
    .beat_ready(inbound_ready),
    .word_push(word_push),
    .word_drop(word_drop),
    .word(word),
    .word_free(word_free),
    .halted_drop(halted_drop),
    .load_write(load_write),
    .divide_write(divide_write),
    .timeout_enable(timeout_enable),
    .status_address(status_address),
    .status_word(status_word),
    .reply_valid(reply_valid),
    .reply_beat(reply_beat),
    .reply_taken(reply_taken)
  );

  // tile links
  logic [7:0]       receive_valid;
  logic [7:0][31:0] receive_word;
  logic [7:0]       receive_pop;

  for (genvar index = 0; index < 8; index++) begin : g_link
    logic        send;
    logic [31:0] send_word;
    logic        send_stall;

    dspc_gateway_tile u_tile_state (
      .clk(clk_cluster),
      .rst(cluster_rst),
      .timeout_enable(timeout_enable),
      .push(word_push[index]),
      .push_drop(word_drop[index]),
      .push_word(word),
      .push_free(word_free[index]),
      .halted_drop(halted_drop[index]),
      .load_write(load_write[index]),
      .divide_write(divide_write[index]),
      .divide_ratio(word[1:0]),
      .load(load[index]),
      .loading(loading[index]),
      .halted(halted[index]),
      .ratio_stored(ratio_stored[index]),
      .ratio_applied(ratio_applied[index]),
      .send(send),
      .send_word(send_word),
      .send_stall(send_stall),
      .received(receive_pop[index]),
      .status_address(status_address),
      .status_word(status_word[index])
    );

    dspc_link_tx #(
      .DIRECTIONS(1)
    ) u_transmitter (
      .clk(clk_cluster),
      .rst(cluster_rst),
      .test_mode(test_mode),
      .direction_mask(1'b1),
      .push(send),
      .push_data(send_word),
      .push_stall(send_stall),
      .full_sync(),
      .tx_data(tx_data[index]),
      .tx_valid(tx_valid[index]),
      .tx_clk(tx_clk[index]),
      .tx_full(tx_full[index])
    );

    dspc_link_rx #(
      .DEPTH(GATEWAY_FIFO_DEPTH),
      .F(GATEWAY_FIFO_F),
      .FLOP_STORAGE(1'b1),
      .DIRECTIONS(1)
    ) u_receiver (
      .write_clk(rx_clk[index]),
      .write_valid(rx_valid[index]),
      .write_data(rx_data[index]),
      .clk(clk_cluster),
      .rst(cluster_rst),
      .test_mode(test_mode),
      .direction_enable(~cluster_closing),
      .full(rx_full[index]),
      .discard(1'b0),
      .pop(receive_pop[index]),
      .ready(receive_valid[index]),
      .head(receive_word[index]),
      .occupancy()
    );
  end

  // outbound arbitration
  logic        outbound_valid;
  logic [63:0] outbound_beat;
  logic        outbound_ready;

  dspc_gateway_arbiter u_arbiter (
    .clk(clk_cluster),
    .rst(cluster_rst),
    .hold(cluster_closing),
    .word_valid(receive_valid),
    .word(receive_word),
    .word_pop(receive_pop),
    .reply_valid(reply_valid),
    .reply_beat(reply_beat),
    .reply_taken(reply_taken),
    .beat_valid(outbound_valid),
    .beat(outbound_beat),
    .beat_ready(outbound_ready)
  );

  // outbound buffer
  logic        presented_valid;
  logic [63:0] presented_beat;
  logic        presented_ready;

  dspc_stream_fifo u_outbound_buffer (
    .write_clk(clk_cluster),
    .write_rst(cluster_rst),
    .write_close(cluster_closing),
    .write_valid(outbound_valid),
    .write_data(outbound_beat),
    .write_ready(outbound_ready),
    .read_clk(clk_fabric),
    .read_rst(fabric_rst),
    .read_close(fabric_close),
    .read_valid(presented_valid),
    .read_data(presented_beat),
    .read_ready(presented_ready)
  );

  // outbound port register, cleared only by the fabric reset
  assign presented_ready = !m_axis_tvalid || m_axis_tready;

  always_ff @(posedge clk_fabric) begin
    if (fabric_rst) begin
      m_axis_tvalid <= 1'b0;
    end else if (presented_ready) begin
      m_axis_tvalid <= presented_valid;
    end
  end

  always_ff @(posedge clk_fabric) begin
    if (presented_ready && presented_valid) begin
      m_axis_tdata <= presented_beat;
    end
  end

endmodule
