module dspc_cluster (
  input  logic          clk_cluster,
  input  logic          clk_fabric,
  input  logic          rst_cluster_n,
  input  logic          rst_fabric_n,
  input  logic          test_mode,
  input  logic          scan_en,
  input  logic [23:0]   scan_in,
  output logic [23:0]   scan_out,

  input  logic [63:0]   s_axis_tdata,
  input  logic          s_axis_tvalid,
  output logic          s_axis_tready,
  output logic [63:0]   m_axis_tdata,
  output logic          m_axis_tvalid,
  input  logic          m_axis_tready,

  input  logic [287:0]  pass_south_in,
  output logic [287:0]  pass_south_out,
  input  logic [287:0]  pass_north_in,
  output logic [287:0]  pass_north_out,

  input  logic [31:0]   west0_net1_rx_data,
  input  logic          west0_net1_rx_valid,
  input  logic          west0_net1_rx_clk,
  output logic          west0_net1_rx_full,
  output logic [31:0]   west0_net1_tx_data,
  output logic          west0_net1_tx_valid,
  output logic          west0_net1_tx_clk,
  input  logic          west0_net1_tx_full,

  input  logic [31:0]   west0_net2_rx_data,
  input  logic          west0_net2_rx_valid,
  input  logic          west0_net2_rx_clk,
  output logic          west0_net2_rx_full,
  output logic [31:0]   west0_net2_tx_data,
  output logic          west0_net2_tx_valid,
  output logic          west0_net2_tx_clk,
  input  logic          west0_net2_tx_full,

  input  logic [31:0]   west1_net1_rx_data,
  input  logic          west1_net1_rx_valid,
  input  logic          west1_net1_rx_clk,
  output logic          west1_net1_rx_full,
  output logic [31:0]   west1_net1_tx_data,
  output logic          west1_net1_tx_valid,
  output logic          west1_net1_tx_clk,
  input  logic          west1_net1_tx_full,

  input  logic [31:0]   west1_net2_rx_data,
  input  logic          west1_net2_rx_valid,
  input  logic          west1_net2_rx_clk,
  output logic          west1_net2_rx_full,
  output logic [31:0]   west1_net2_tx_data,
  output logic          west1_net2_tx_valid,
  output logic          west1_net2_tx_clk,
  input  logic          west1_net2_tx_full,

  input  logic [31:0]   west2_net1_rx_data,
  input  logic          west2_net1_rx_valid,
  input  logic          west2_net1_rx_clk,
  output logic          west2_net1_rx_full,
  output logic [31:0]   west2_net1_tx_data,
  output logic          west2_net1_tx_valid,
  output logic          west2_net1_tx_clk,
  input  logic          west2_net1_tx_full,

  input  logic [31:0]   west2_net2_rx_data,
  input  logic          west2_net2_rx_valid,
  input  logic          west2_net2_rx_clk,
  output logic          west2_net2_rx_full,
  output logic [31:0]   west2_net2_tx_data,
  output logic          west2_net2_tx_valid,
  output logic          west2_net2_tx_clk,
  input  logic          west2_net2_tx_full,

  input  logic [31:0]   west3_net1_rx_data,
  input  logic          west3_net1_rx_valid,
  input  logic          west3_net1_rx_clk,
  output logic          west3_net1_rx_full,
  output logic [31:0]   west3_net1_tx_data,
  output logic          west3_net1_tx_valid,
  output logic          west3_net1_tx_clk,
  input  logic          west3_net1_tx_full,

  input  logic [31:0]   west3_net2_rx_data,
  input  logic          west3_net2_rx_valid,
  input  logic          west3_net2_rx_clk,
  output logic          west3_net2_rx_full,
  output logic [31:0]   west3_net2_tx_data,
  output logic          west3_net2_tx_valid,
  output logic          west3_net2_tx_clk,
  input  logic          west3_net2_tx_full,

  input  logic [31:0]   east0_net1_rx_data,
  input  logic          east0_net1_rx_valid,
  input  logic          east0_net1_rx_clk,
  output logic          east0_net1_rx_full,
  output logic [31:0]   east0_net1_tx_data,
  output logic          east0_net1_tx_valid,
  output logic          east0_net1_tx_clk,
  input  logic          east0_net1_tx_full,

  input  logic [31:0]   east0_net2_rx_data,
  input  logic          east0_net2_rx_valid,
  input  logic          east0_net2_rx_clk,
  output logic          east0_net2_rx_full,
  output logic [31:0]   east0_net2_tx_data,
  output logic          east0_net2_tx_valid,
  output logic          east0_net2_tx_clk,
  input  logic          east0_net2_tx_full,

  input  logic [31:0]   east1_net1_rx_data,
  input  logic          east1_net1_rx_valid,
  input  logic          east1_net1_rx_clk,
  output logic          east1_net1_rx_full,
  output logic [31:0]   east1_net1_tx_data,
  output logic          east1_net1_tx_valid,
  output logic          east1_net1_tx_clk,
  input  logic          east1_net1_tx_full,

  input  logic [31:0]   east1_net2_rx_data,
  input  logic          east1_net2_rx_valid,
  input  logic          east1_net2_rx_clk,
  output logic          east1_net2_rx_full,
  output logic [31:0]   east1_net2_tx_data,
  output logic          east1_net2_tx_valid,
  output logic          east1_net2_tx_clk,
  input  logic          east1_net2_tx_full,

  input  logic [31:0]   east2_net1_rx_data,
  input  logic          east2_net1_rx_valid,
  input  logic          east2_net1_rx_clk,
  output logic          east2_net1_rx_full,
  output logic [31:0]   east2_net1_tx_data,
  output logic          east2_net1_tx_valid,
  output logic          east2_net1_tx_clk,
  input  logic          east2_net1_tx_full,

  input  logic [31:0]   east2_net2_rx_data,
  input  logic          east2_net2_rx_valid,
  input  logic          east2_net2_rx_clk,
  output logic          east2_net2_rx_full,
  output logic [31:0]   east2_net2_tx_data,
  output logic          east2_net2_tx_valid,
  output logic          east2_net2_tx_clk,
  input  logic          east2_net2_tx_full,

  input  logic [31:0]   east3_net1_rx_data,
  input  logic          east3_net1_rx_valid,
  input  logic          east3_net1_rx_clk,
  output logic          east3_net1_rx_full,
  output logic [31:0]   east3_net1_tx_data,
  output logic          east3_net1_tx_valid,
  output logic          east3_net1_tx_clk,
  input  logic          east3_net1_tx_full,

  input  logic [31:0]   east3_net2_rx_data,
  input  logic          east3_net2_rx_valid,
  input  logic          east3_net2_rx_clk,
  output logic          east3_net2_rx_full,
  output logic [31:0]   east3_net2_tx_data,
  output logic          east3_net2_tx_valid,
  output logic          east3_net2_tx_clk,
  input  logic          east3_net2_tx_full,

  input  logic [31:0]   north0_net1_rx_data,
  input  logic          north0_net1_rx_valid,
  input  logic          north0_net1_rx_clk,
  output logic          north0_net1_rx_full,
  output logic [31:0]   north0_net1_tx_data,
  output logic          north0_net1_tx_valid,
  output logic          north0_net1_tx_clk,
  input  logic          north0_net1_tx_full,

  input  logic [31:0]   north0_net2_rx_data,
  input  logic          north0_net2_rx_valid,
  input  logic          north0_net2_rx_clk,
  output logic          north0_net2_rx_full,
  output logic [31:0]   north0_net2_tx_data,
  output logic          north0_net2_tx_valid,
  output logic          north0_net2_tx_clk,
  input  logic          north0_net2_tx_full,

  input  logic [31:0]   north1_net1_rx_data,
  input  logic          north1_net1_rx_valid,
  input  logic          north1_net1_rx_clk,
  output logic          north1_net1_rx_full,
  output logic [31:0]   north1_net1_tx_data,
  output logic          north1_net1_tx_valid,
  output logic          north1_net1_tx_clk,
  input  logic          north1_net1_tx_full,

  input  logic [31:0]   north1_net2_rx_data,
  input  logic          north1_net2_rx_valid,
  input  logic          north1_net2_rx_clk,
  output logic          north1_net2_rx_full,
  output logic [31:0]   north1_net2_tx_data,
  output logic          north1_net2_tx_valid,
  output logic          north1_net2_tx_clk,
  input  logic          north1_net2_tx_full,

  input  logic [31:0]   south0_net1_rx_data,
  input  logic          south0_net1_rx_valid,
  input  logic          south0_net1_rx_clk,
  output logic          south0_net1_rx_full,
  output logic [31:0]   south0_net1_tx_data,
  output logic          south0_net1_tx_valid,
  output logic          south0_net1_tx_clk,
  input  logic          south0_net1_tx_full,

  input  logic [31:0]   south0_net2_rx_data,
  input  logic          south0_net2_rx_valid,
  input  logic          south0_net2_rx_clk,
  output logic          south0_net2_rx_full,
  output logic [31:0]   south0_net2_tx_data,
  output logic          south0_net2_tx_valid,
  output logic          south0_net2_tx_clk,
  input  logic          south0_net2_tx_full,

  input  logic [31:0]   south1_net1_rx_data,
  input  logic          south1_net1_rx_valid,
  input  logic          south1_net1_rx_clk,
  output logic          south1_net1_rx_full,
  output logic [31:0]   south1_net1_tx_data,
  output logic          south1_net1_tx_valid,
  output logic          south1_net1_tx_clk,
  input  logic          south1_net1_tx_full,

  input  logic [31:0]   south1_net2_rx_data,
  input  logic          south1_net2_rx_valid,
  input  logic          south1_net2_rx_clk,
  output logic          south1_net2_rx_full,
  output logic [31:0]   south1_net2_tx_data,
  output logic          south1_net2_tx_valid,
  output logic          south1_net2_tx_clk,
  input  logic          south1_net2_tx_full
);

  // fabric clock, cluster clock in scan test
  logic fabric_clock;

  dspc_clock_mux u_fabric_clock_mux (
    .clk_0(clk_fabric),
    .clk_1(clk_cluster),
    .select(test_mode),
    .clk_out(fabric_clock)
  );

  // gateway
  logic             cluster_rst;
  logic             tile_rst_n;
  logic [7:0]       load;
  logic [7:0]       loading;
  logic [7:0]       halted;
  logic [7:0][1:0]  ratio_stored;
  logic [7:0][1:0]  ratio_applied;
  logic [7:0][31:0] gateway_tx_data;
  logic [7:0]       gateway_tx_valid;
  logic [7:0]       gateway_tx_clk;
  logic [7:0]       gateway_tx_full;
  logic [7:0][31:0] gateway_rx_data;
  logic [7:0]       gateway_rx_valid;
  logic [7:0]       gateway_rx_clk;
  logic [7:0]       gateway_rx_full;

  dspc_gateway u_gateway (
    .clk_cluster(clk_cluster),
    .clk_fabric(fabric_clock),
    .rst_cluster_n(rst_cluster_n),
    .rst_fabric_n(rst_fabric_n),
    .test_mode(test_mode),
    .cluster_rst(cluster_rst),
    .tile_rst_n(tile_rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .load(load),
    .loading(loading),
    .halted(halted),
    .ratio_stored(ratio_stored),
    .ratio_applied(ratio_applied),
    .tx_data(gateway_tx_data),
    .tx_valid(gateway_tx_valid),
    .tx_clk(gateway_tx_clk),
    .tx_full(gateway_tx_full),
    .rx_data(gateway_rx_data),
    .rx_valid(gateway_rx_valid),
    .rx_clk(gateway_rx_clk),
    .rx_full(gateway_rx_full)
  );

  // tile clock dividers
  logic [7:0] tile_clk;

  dspc_divider u_divider_w0 (
    .clk_root(clk_cluster),
    .rst(cluster_rst),
    .test_mode(test_mode),
    .ratio_stored(ratio_stored[0]),
    .loading(loading[0]),
    .ratio_applied(ratio_applied[0]),
    .clk_tile(tile_clk[0])
  );

  dspc_divider u_divider_w1 (
    .clk_root(clk_cluster),
    .rst(cluster_rst),
    .test_mode(test_mode),
    .ratio_stored(ratio_stored[1]),
    .loading(loading[1]),
    .ratio_applied(ratio_applied[1]),
    .clk_tile(tile_clk[1])
  );

  dspc_divider u_divider_w2 (
    .clk_root(clk_cluster),
    .rst(cluster_rst),
    .test_mode(test_mode),
    .ratio_stored(ratio_stored[2]),
    .loading(loading[2]),
    .ratio_applied(ratio_applied[2]),
    .clk_tile(tile_clk[2])
  );

  dspc_divider u_divider_w3 (
    .clk_root(clk_cluster),
    .rst(cluster_rst),
    .test_mode(test_mode),
    .ratio_stored(ratio_stored[3]),
    .loading(loading[3]),
    .ratio_applied(ratio_applied[3]),
    .clk_tile(tile_clk[3])
  );

  dspc_divider u_divider_e0 (
    .clk_root(clk_cluster),
    .rst(cluster_rst),
    .test_mode(test_mode),
    .ratio_stored(ratio_stored[4]),
    .loading(loading[4]),
    .ratio_applied(ratio_applied[4]),
    .clk_tile(tile_clk[4])
  );

  dspc_divider u_divider_e1 (
    .clk_root(clk_cluster),
    .rst(cluster_rst),
    .test_mode(test_mode),
    .ratio_stored(ratio_stored[5]),
    .loading(loading[5]),
    .ratio_applied(ratio_applied[5]),
    .clk_tile(tile_clk[5])
  );

  dspc_divider u_divider_e2 (
    .clk_root(clk_cluster),
    .rst(cluster_rst),
    .test_mode(test_mode),
    .ratio_stored(ratio_stored[6]),
    .loading(loading[6]),
    .ratio_applied(ratio_applied[6]),
    .clk_tile(tile_clk[6])
  );

  dspc_divider u_divider_e3 (
    .clk_root(clk_cluster),
    .rst(cluster_rst),
    .test_mode(test_mode),
    .ratio_stored(ratio_stored[7]),
    .loading(loading[7]),
    .ratio_applied(ratio_applied[7]),
    .clk_tile(tile_clk[7])
  );

  // tile to tile links
  logic [31:0] w0_north_net1_tx_data;
  logic        w0_north_net1_tx_valid;
  logic        w0_north_net1_tx_clk;
  logic        w0_north_net1_rx_full;
  logic [31:0] w0_north_net2_tx_data;
  logic        w0_north_net2_tx_valid;
  logic        w0_north_net2_tx_clk;
  logic        w0_north_net2_rx_full;
  logic [31:0] w0_spine_net1_tx_data;
  logic        w0_spine_net1_tx_valid;
  logic        w0_spine_net1_tx_clk;
  logic        w0_spine_net1_rx_full;
  logic [31:0] w1_north_net1_tx_data;
  logic        w1_north_net1_tx_valid;
  logic        w1_north_net1_tx_clk;
  logic        w1_north_net1_rx_full;
  logic [31:0] w1_north_net2_tx_data;
  logic        w1_north_net2_tx_valid;
  logic        w1_north_net2_tx_clk;
  logic        w1_north_net2_rx_full;
  logic [31:0] w1_south_net1_tx_data;
  logic        w1_south_net1_tx_valid;
  logic        w1_south_net1_tx_clk;
  logic        w1_south_net1_rx_full;
  logic [31:0] w1_south_net2_tx_data;
  logic        w1_south_net2_tx_valid;
  logic        w1_south_net2_tx_clk;
  logic        w1_south_net2_rx_full;
  logic [31:0] w1_spine_net1_tx_data;
  logic        w1_spine_net1_tx_valid;
  logic        w1_spine_net1_tx_clk;
  logic        w1_spine_net1_rx_full;
  logic [31:0] w2_north_net1_tx_data;
  logic        w2_north_net1_tx_valid;
  logic        w2_north_net1_tx_clk;
  logic        w2_north_net1_rx_full;
  logic [31:0] w2_north_net2_tx_data;
  logic        w2_north_net2_tx_valid;
  logic        w2_north_net2_tx_clk;
  logic        w2_north_net2_rx_full;
  logic [31:0] w2_south_net1_tx_data;
  logic        w2_south_net1_tx_valid;
  logic        w2_south_net1_tx_clk;
  logic        w2_south_net1_rx_full;
  logic [31:0] w2_south_net2_tx_data;
  logic        w2_south_net2_tx_valid;
  logic        w2_south_net2_tx_clk;
  logic        w2_south_net2_rx_full;
  logic [31:0] w2_spine_net1_tx_data;
  logic        w2_spine_net1_tx_valid;
  logic        w2_spine_net1_tx_clk;
  logic        w2_spine_net1_rx_full;
  logic [31:0] w3_south_net1_tx_data;
  logic        w3_south_net1_tx_valid;
  logic        w3_south_net1_tx_clk;
  logic        w3_south_net1_rx_full;
  logic [31:0] w3_south_net2_tx_data;
  logic        w3_south_net2_tx_valid;
  logic        w3_south_net2_tx_clk;
  logic        w3_south_net2_rx_full;
  logic [31:0] w3_spine_net1_tx_data;
  logic        w3_spine_net1_tx_valid;
  logic        w3_spine_net1_tx_clk;
  logic        w3_spine_net1_rx_full;
  logic [31:0] e0_north_net1_tx_data;
  logic        e0_north_net1_tx_valid;
  logic        e0_north_net1_tx_clk;
  logic        e0_north_net1_rx_full;
  logic [31:0] e0_north_net2_tx_data;
  logic        e0_north_net2_tx_valid;
  logic        e0_north_net2_tx_clk;
  logic        e0_north_net2_rx_full;
  logic [31:0] e0_spine_net1_tx_data;
  logic        e0_spine_net1_tx_valid;
  logic        e0_spine_net1_tx_clk;
  logic        e0_spine_net1_rx_full;
  logic [31:0] e1_north_net1_tx_data;
  logic        e1_north_net1_tx_valid;
  logic        e1_north_net1_tx_clk;
  logic        e1_north_net1_rx_full;
  logic [31:0] e1_north_net2_tx_data;
  logic        e1_north_net2_tx_valid;
  logic        e1_north_net2_tx_clk;
  logic        e1_north_net2_rx_full;
  logic [31:0] e1_south_net1_tx_data;
  logic        e1_south_net1_tx_valid;
  logic        e1_south_net1_tx_clk;
  logic        e1_south_net1_rx_full;
  logic [31:0] e1_south_net2_tx_data;
  logic        e1_south_net2_tx_valid;
  logic        e1_south_net2_tx_clk;
  logic        e1_south_net2_rx_full;
  logic [31:0] e1_spine_net1_tx_data;
  logic        e1_spine_net1_tx_valid;
  logic        e1_spine_net1_tx_clk;
  logic        e1_spine_net1_rx_full;
  logic [31:0] e2_north_net1_tx_data;
  logic        e2_north_net1_tx_valid;
  logic        e2_north_net1_tx_clk;
  logic        e2_north_net1_rx_full;
  logic [31:0] e2_north_net2_tx_data;
  logic        e2_north_net2_tx_valid;
  logic        e2_north_net2_tx_clk;
  logic        e2_north_net2_rx_full;
  logic [31:0] e2_south_net1_tx_data;
  logic        e2_south_net1_tx_valid;
  logic        e2_south_net1_tx_clk;
  logic        e2_south_net1_rx_full;
  logic [31:0] e2_south_net2_tx_data;
  logic        e2_south_net2_tx_valid;
  logic        e2_south_net2_tx_clk;
  logic        e2_south_net2_rx_full;
  logic [31:0] e2_spine_net1_tx_data;
  logic        e2_spine_net1_tx_valid;
  logic        e2_spine_net1_tx_clk;
  logic        e2_spine_net1_rx_full;
  logic [31:0] e3_south_net1_tx_data;
  logic        e3_south_net1_tx_valid;
  logic        e3_south_net1_tx_clk;
  logic        e3_south_net1_rx_full;
  logic [31:0] e3_south_net2_tx_data;
  logic        e3_south_net2_tx_valid;
  logic        e3_south_net2_tx_clk;
  logic        e3_south_net2_rx_full;
  logic [31:0] e3_spine_net1_tx_data;
  logic        e3_spine_net1_tx_valid;
  logic        e3_spine_net1_tx_clk;
  logic        e3_spine_net1_rx_full;

  // tiles
  logic [7:0][1:0] tile_scan_out;

  dspc_tile u_tile_w0 (
    .clk(tile_clk[0]),
    .rst_n(tile_rst_n),
    .load(load[0]),
    .loading(loading[0]),
    .halted(halted[0]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[1:0]),
    .scan_out(tile_scan_out[0]),
    .north_net1_rx_data(w1_south_net1_tx_data),
    .north_net1_rx_valid(w1_south_net1_tx_valid),
    .north_net1_rx_clk(w1_south_net1_tx_clk),
    .north_net1_rx_full(w0_north_net1_rx_full),
    .north_net1_tx_data(w0_north_net1_tx_data),
    .north_net1_tx_valid(w0_north_net1_tx_valid),
    .north_net1_tx_clk(w0_north_net1_tx_clk),
    .north_net1_tx_full(w1_south_net1_rx_full),
    .north_net2_rx_data(w1_south_net2_tx_data),
    .north_net2_rx_valid(w1_south_net2_tx_valid),
    .north_net2_rx_clk(w1_south_net2_tx_clk),
    .north_net2_rx_full(w0_north_net2_rx_full),
    .north_net2_tx_data(w0_north_net2_tx_data),
    .north_net2_tx_valid(w0_north_net2_tx_valid),
    .north_net2_tx_clk(w0_north_net2_tx_clk),
    .north_net2_tx_full(w1_south_net2_rx_full),
    .south_net1_rx_data(south0_net1_rx_data),
    .south_net1_rx_valid(south0_net1_rx_valid),
    .south_net1_rx_clk(south0_net1_rx_clk),
    .south_net1_rx_full(south0_net1_rx_full),
    .south_net1_tx_data(south0_net1_tx_data),
    .south_net1_tx_valid(south0_net1_tx_valid),
    .south_net1_tx_clk(south0_net1_tx_clk),
    .south_net1_tx_full(south0_net1_tx_full),
    .south_net2_rx_data(south0_net2_rx_data),
    .south_net2_rx_valid(south0_net2_rx_valid),
    .south_net2_rx_clk(south0_net2_rx_clk),
    .south_net2_rx_full(south0_net2_rx_full),
    .south_net2_tx_data(south0_net2_tx_data),
    .south_net2_tx_valid(south0_net2_tx_valid),
    .south_net2_tx_clk(south0_net2_tx_clk),
    .south_net2_tx_full(south0_net2_tx_full),
    .spine_net1_rx_data(e0_spine_net1_tx_data),
    .spine_net1_rx_valid(e0_spine_net1_tx_valid),
    .spine_net1_rx_clk(e0_spine_net1_tx_clk),
    .spine_net1_rx_full(w0_spine_net1_rx_full),
    .spine_net1_tx_data(w0_spine_net1_tx_data),
    .spine_net1_tx_valid(w0_spine_net1_tx_valid),
    .spine_net1_tx_clk(w0_spine_net1_tx_clk),
    .spine_net1_tx_full(e0_spine_net1_rx_full),
    .spine_net2_rx_data(gateway_tx_data[0]),
    .spine_net2_rx_valid(gateway_tx_valid[0]),
    .spine_net2_rx_clk(gateway_tx_clk[0]),
    .spine_net2_rx_full(gateway_tx_full[0]),
    .spine_net2_tx_data(gateway_rx_data[0]),
    .spine_net2_tx_valid(gateway_rx_valid[0]),
    .spine_net2_tx_clk(gateway_rx_clk[0]),
    .spine_net2_tx_full(gateway_rx_full[0]),
    .outer_net1_rx_data(west0_net1_rx_data),
    .outer_net1_rx_valid(west0_net1_rx_valid),
    .outer_net1_rx_clk(west0_net1_rx_clk),
    .outer_net1_rx_full(west0_net1_rx_full),
    .outer_net1_tx_data(west0_net1_tx_data),
    .outer_net1_tx_valid(west0_net1_tx_valid),
    .outer_net1_tx_clk(west0_net1_tx_clk),
    .outer_net1_tx_full(west0_net1_tx_full),
    .outer_net2_rx_data(west0_net2_rx_data),
    .outer_net2_rx_valid(west0_net2_rx_valid),
    .outer_net2_rx_clk(west0_net2_rx_clk),
    .outer_net2_rx_full(west0_net2_rx_full),
    .outer_net2_tx_data(west0_net2_tx_data),
    .outer_net2_tx_valid(west0_net2_tx_valid),
    .outer_net2_tx_clk(west0_net2_tx_clk),
    .outer_net2_tx_full(west0_net2_tx_full)
  );

  dspc_tile u_tile_w1 (
    .clk(tile_clk[1]),
    .rst_n(tile_rst_n),
    .load(load[1]),
    .loading(loading[1]),
    .halted(halted[1]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[3:2]),
    .scan_out(tile_scan_out[1]),
    .north_net1_rx_data(w2_south_net1_tx_data),
    .north_net1_rx_valid(w2_south_net1_tx_valid),
    .north_net1_rx_clk(w2_south_net1_tx_clk),
    .north_net1_rx_full(w1_north_net1_rx_full),
    .north_net1_tx_data(w1_north_net1_tx_data),
    .north_net1_tx_valid(w1_north_net1_tx_valid),
    .north_net1_tx_clk(w1_north_net1_tx_clk),
    .north_net1_tx_full(w2_south_net1_rx_full),
    .north_net2_rx_data(w2_south_net2_tx_data),
    .north_net2_rx_valid(w2_south_net2_tx_valid),
    .north_net2_rx_clk(w2_south_net2_tx_clk),
    .north_net2_rx_full(w1_north_net2_rx_full),
    .north_net2_tx_data(w1_north_net2_tx_data),
    .north_net2_tx_valid(w1_north_net2_tx_valid),
    .north_net2_tx_clk(w1_north_net2_tx_clk),
    .north_net2_tx_full(w2_south_net2_rx_full),
    .south_net1_rx_data(w0_north_net1_tx_data),
    .south_net1_rx_valid(w0_north_net1_tx_valid),
    .south_net1_rx_clk(w0_north_net1_tx_clk),
    .south_net1_rx_full(w1_south_net1_rx_full),
    .south_net1_tx_data(w1_south_net1_tx_data),
    .south_net1_tx_valid(w1_south_net1_tx_valid),
    .south_net1_tx_clk(w1_south_net1_tx_clk),
    .south_net1_tx_full(w0_north_net1_rx_full),
    .south_net2_rx_data(w0_north_net2_tx_data),
    .south_net2_rx_valid(w0_north_net2_tx_valid),
    .south_net2_rx_clk(w0_north_net2_tx_clk),
    .south_net2_rx_full(w1_south_net2_rx_full),
    .south_net2_tx_data(w1_south_net2_tx_data),
    .south_net2_tx_valid(w1_south_net2_tx_valid),
    .south_net2_tx_clk(w1_south_net2_tx_clk),
    .south_net2_tx_full(w0_north_net2_rx_full),
    .spine_net1_rx_data(e1_spine_net1_tx_data),
    .spine_net1_rx_valid(e1_spine_net1_tx_valid),
    .spine_net1_rx_clk(e1_spine_net1_tx_clk),
    .spine_net1_rx_full(w1_spine_net1_rx_full),
    .spine_net1_tx_data(w1_spine_net1_tx_data),
    .spine_net1_tx_valid(w1_spine_net1_tx_valid),
    .spine_net1_tx_clk(w1_spine_net1_tx_clk),
    .spine_net1_tx_full(e1_spine_net1_rx_full),
    .spine_net2_rx_data(gateway_tx_data[1]),
    .spine_net2_rx_valid(gateway_tx_valid[1]),
    .spine_net2_rx_clk(gateway_tx_clk[1]),
    .spine_net2_rx_full(gateway_tx_full[1]),
    .spine_net2_tx_data(gateway_rx_data[1]),
    .spine_net2_tx_valid(gateway_rx_valid[1]),
    .spine_net2_tx_clk(gateway_rx_clk[1]),
    .spine_net2_tx_full(gateway_rx_full[1]),
    .outer_net1_rx_data(west1_net1_rx_data),
    .outer_net1_rx_valid(west1_net1_rx_valid),
    .outer_net1_rx_clk(west1_net1_rx_clk),
    .outer_net1_rx_full(west1_net1_rx_full),
    .outer_net1_tx_data(west1_net1_tx_data),
    .outer_net1_tx_valid(west1_net1_tx_valid),
    .outer_net1_tx_clk(west1_net1_tx_clk),
    .outer_net1_tx_full(west1_net1_tx_full),
    .outer_net2_rx_data(west1_net2_rx_data),
    .outer_net2_rx_valid(west1_net2_rx_valid),
    .outer_net2_rx_clk(west1_net2_rx_clk),
    .outer_net2_rx_full(west1_net2_rx_full),
    .outer_net2_tx_data(west1_net2_tx_data),
    .outer_net2_tx_valid(west1_net2_tx_valid),
    .outer_net2_tx_clk(west1_net2_tx_clk),
    .outer_net2_tx_full(west1_net2_tx_full)
  );

  dspc_tile u_tile_w2 (
    .clk(tile_clk[2]),
    .rst_n(tile_rst_n),
    .load(load[2]),
    .loading(loading[2]),
    .halted(halted[2]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[5:4]),
    .scan_out(tile_scan_out[2]),
    .north_net1_rx_data(w3_south_net1_tx_data),
    .north_net1_rx_valid(w3_south_net1_tx_valid),
    .north_net1_rx_clk(w3_south_net1_tx_clk),
    .north_net1_rx_full(w2_north_net1_rx_full),
    .north_net1_tx_data(w2_north_net1_tx_data),
    .north_net1_tx_valid(w2_north_net1_tx_valid),
    .north_net1_tx_clk(w2_north_net1_tx_clk),
    .north_net1_tx_full(w3_south_net1_rx_full),
    .north_net2_rx_data(w3_south_net2_tx_data),
    .north_net2_rx_valid(w3_south_net2_tx_valid),
    .north_net2_rx_clk(w3_south_net2_tx_clk),
    .north_net2_rx_full(w2_north_net2_rx_full),
    .north_net2_tx_data(w2_north_net2_tx_data),
    .north_net2_tx_valid(w2_north_net2_tx_valid),
    .north_net2_tx_clk(w2_north_net2_tx_clk),
    .north_net2_tx_full(w3_south_net2_rx_full),
    .south_net1_rx_data(w1_north_net1_tx_data),
    .south_net1_rx_valid(w1_north_net1_tx_valid),
    .south_net1_rx_clk(w1_north_net1_tx_clk),
    .south_net1_rx_full(w2_south_net1_rx_full),
    .south_net1_tx_data(w2_south_net1_tx_data),
    .south_net1_tx_valid(w2_south_net1_tx_valid),
    .south_net1_tx_clk(w2_south_net1_tx_clk),
    .south_net1_tx_full(w1_north_net1_rx_full),
    .south_net2_rx_data(w1_north_net2_tx_data),
    .south_net2_rx_valid(w1_north_net2_tx_valid),
    .south_net2_rx_clk(w1_north_net2_tx_clk),
    .south_net2_rx_full(w2_south_net2_rx_full),
    .south_net2_tx_data(w2_south_net2_tx_data),
    .south_net2_tx_valid(w2_south_net2_tx_valid),
    .south_net2_tx_clk(w2_south_net2_tx_clk),
    .south_net2_tx_full(w1_north_net2_rx_full),
    .spine_net1_rx_data(e2_spine_net1_tx_data),
    .spine_net1_rx_valid(e2_spine_net1_tx_valid),
    .spine_net1_rx_clk(e2_spine_net1_tx_clk),
    .spine_net1_rx_full(w2_spine_net1_rx_full),
    .spine_net1_tx_data(w2_spine_net1_tx_data),
    .spine_net1_tx_valid(w2_spine_net1_tx_valid),
    .spine_net1_tx_clk(w2_spine_net1_tx_clk),
    .spine_net1_tx_full(e2_spine_net1_rx_full),
    .spine_net2_rx_data(gateway_tx_data[2]),
    .spine_net2_rx_valid(gateway_tx_valid[2]),
    .spine_net2_rx_clk(gateway_tx_clk[2]),
    .spine_net2_rx_full(gateway_tx_full[2]),
    .spine_net2_tx_data(gateway_rx_data[2]),
    .spine_net2_tx_valid(gateway_rx_valid[2]),
    .spine_net2_tx_clk(gateway_rx_clk[2]),
    .spine_net2_tx_full(gateway_rx_full[2]),
    .outer_net1_rx_data(west2_net1_rx_data),
    .outer_net1_rx_valid(west2_net1_rx_valid),
    .outer_net1_rx_clk(west2_net1_rx_clk),
    .outer_net1_rx_full(west2_net1_rx_full),
    .outer_net1_tx_data(west2_net1_tx_data),
    .outer_net1_tx_valid(west2_net1_tx_valid),
    .outer_net1_tx_clk(west2_net1_tx_clk),
    .outer_net1_tx_full(west2_net1_tx_full),
    .outer_net2_rx_data(west2_net2_rx_data),
    .outer_net2_rx_valid(west2_net2_rx_valid),
    .outer_net2_rx_clk(west2_net2_rx_clk),
    .outer_net2_rx_full(west2_net2_rx_full),
    .outer_net2_tx_data(west2_net2_tx_data),
    .outer_net2_tx_valid(west2_net2_tx_valid),
    .outer_net2_tx_clk(west2_net2_tx_clk),
    .outer_net2_tx_full(west2_net2_tx_full)
  );

  dspc_tile u_tile_w3 (
    .clk(tile_clk[3]),
    .rst_n(tile_rst_n),
    .load(load[3]),
    .loading(loading[3]),
    .halted(halted[3]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[7:6]),
    .scan_out(tile_scan_out[3]),
    .north_net1_rx_data(north0_net1_rx_data),
    .north_net1_rx_valid(north0_net1_rx_valid),
    .north_net1_rx_clk(north0_net1_rx_clk),
    .north_net1_rx_full(north0_net1_rx_full),
    .north_net1_tx_data(north0_net1_tx_data),
    .north_net1_tx_valid(north0_net1_tx_valid),
    .north_net1_tx_clk(north0_net1_tx_clk),
    .north_net1_tx_full(north0_net1_tx_full),
    .north_net2_rx_data(north0_net2_rx_data),
    .north_net2_rx_valid(north0_net2_rx_valid),
    .north_net2_rx_clk(north0_net2_rx_clk),
    .north_net2_rx_full(north0_net2_rx_full),
    .north_net2_tx_data(north0_net2_tx_data),
    .north_net2_tx_valid(north0_net2_tx_valid),
    .north_net2_tx_clk(north0_net2_tx_clk),
    .north_net2_tx_full(north0_net2_tx_full),
    .south_net1_rx_data(w2_north_net1_tx_data),
    .south_net1_rx_valid(w2_north_net1_tx_valid),
    .south_net1_rx_clk(w2_north_net1_tx_clk),
    .south_net1_rx_full(w3_south_net1_rx_full),
    .south_net1_tx_data(w3_south_net1_tx_data),
    .south_net1_tx_valid(w3_south_net1_tx_valid),
    .south_net1_tx_clk(w3_south_net1_tx_clk),
    .south_net1_tx_full(w2_north_net1_rx_full),
    .south_net2_rx_data(w2_north_net2_tx_data),
    .south_net2_rx_valid(w2_north_net2_tx_valid),
    .south_net2_rx_clk(w2_north_net2_tx_clk),
    .south_net2_rx_full(w3_south_net2_rx_full),
    .south_net2_tx_data(w3_south_net2_tx_data),
    .south_net2_tx_valid(w3_south_net2_tx_valid),
    .south_net2_tx_clk(w3_south_net2_tx_clk),
    .south_net2_tx_full(w2_north_net2_rx_full),
    .spine_net1_rx_data(e3_spine_net1_tx_data),
    .spine_net1_rx_valid(e3_spine_net1_tx_valid),
    .spine_net1_rx_clk(e3_spine_net1_tx_clk),
    .spine_net1_rx_full(w3_spine_net1_rx_full),
    .spine_net1_tx_data(w3_spine_net1_tx_data),
    .spine_net1_tx_valid(w3_spine_net1_tx_valid),
    .spine_net1_tx_clk(w3_spine_net1_tx_clk),
    .spine_net1_tx_full(e3_spine_net1_rx_full),
    .spine_net2_rx_data(gateway_tx_data[3]),
    .spine_net2_rx_valid(gateway_tx_valid[3]),
    .spine_net2_rx_clk(gateway_tx_clk[3]),
    .spine_net2_rx_full(gateway_tx_full[3]),
    .spine_net2_tx_data(gateway_rx_data[3]),
    .spine_net2_tx_valid(gateway_rx_valid[3]),
    .spine_net2_tx_clk(gateway_rx_clk[3]),
    .spine_net2_tx_full(gateway_rx_full[3]),
    .outer_net1_rx_data(west3_net1_rx_data),
    .outer_net1_rx_valid(west3_net1_rx_valid),
    .outer_net1_rx_clk(west3_net1_rx_clk),
    .outer_net1_rx_full(west3_net1_rx_full),
    .outer_net1_tx_data(west3_net1_tx_data),
    .outer_net1_tx_valid(west3_net1_tx_valid),
    .outer_net1_tx_clk(west3_net1_tx_clk),
    .outer_net1_tx_full(west3_net1_tx_full),
    .outer_net2_rx_data(west3_net2_rx_data),
    .outer_net2_rx_valid(west3_net2_rx_valid),
    .outer_net2_rx_clk(west3_net2_rx_clk),
    .outer_net2_rx_full(west3_net2_rx_full),
    .outer_net2_tx_data(west3_net2_tx_data),
    .outer_net2_tx_valid(west3_net2_tx_valid),
    .outer_net2_tx_clk(west3_net2_tx_clk),
    .outer_net2_tx_full(west3_net2_tx_full)
  );

  dspc_tile u_tile_e0 (
    .clk(tile_clk[4]),
    .rst_n(tile_rst_n),
    .load(load[4]),
    .loading(loading[4]),
    .halted(halted[4]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[9:8]),
    .scan_out(tile_scan_out[4]),
    .north_net1_rx_data(e1_south_net1_tx_data),
    .north_net1_rx_valid(e1_south_net1_tx_valid),
    .north_net1_rx_clk(e1_south_net1_tx_clk),
    .north_net1_rx_full(e0_north_net1_rx_full),
    .north_net1_tx_data(e0_north_net1_tx_data),
    .north_net1_tx_valid(e0_north_net1_tx_valid),
    .north_net1_tx_clk(e0_north_net1_tx_clk),
    .north_net1_tx_full(e1_south_net1_rx_full),
    .north_net2_rx_data(e1_south_net2_tx_data),
    .north_net2_rx_valid(e1_south_net2_tx_valid),
    .north_net2_rx_clk(e1_south_net2_tx_clk),
    .north_net2_rx_full(e0_north_net2_rx_full),
    .north_net2_tx_data(e0_north_net2_tx_data),
    .north_net2_tx_valid(e0_north_net2_tx_valid),
    .north_net2_tx_clk(e0_north_net2_tx_clk),
    .north_net2_tx_full(e1_south_net2_rx_full),
    .south_net1_rx_data(south1_net1_rx_data),
    .south_net1_rx_valid(south1_net1_rx_valid),
    .south_net1_rx_clk(south1_net1_rx_clk),
    .south_net1_rx_full(south1_net1_rx_full),
    .south_net1_tx_data(south1_net1_tx_data),
    .south_net1_tx_valid(south1_net1_tx_valid),
    .south_net1_tx_clk(south1_net1_tx_clk),
    .south_net1_tx_full(south1_net1_tx_full),
    .south_net2_rx_data(south1_net2_rx_data),
    .south_net2_rx_valid(south1_net2_rx_valid),
    .south_net2_rx_clk(south1_net2_rx_clk),
    .south_net2_rx_full(south1_net2_rx_full),
    .south_net2_tx_data(south1_net2_tx_data),
    .south_net2_tx_valid(south1_net2_tx_valid),
    .south_net2_tx_clk(south1_net2_tx_clk),
    .south_net2_tx_full(south1_net2_tx_full),
    .spine_net1_rx_data(w0_spine_net1_tx_data),
    .spine_net1_rx_valid(w0_spine_net1_tx_valid),
    .spine_net1_rx_clk(w0_spine_net1_tx_clk),
    .spine_net1_rx_full(e0_spine_net1_rx_full),
    .spine_net1_tx_data(e0_spine_net1_tx_data),
    .spine_net1_tx_valid(e0_spine_net1_tx_valid),
    .spine_net1_tx_clk(e0_spine_net1_tx_clk),
    .spine_net1_tx_full(w0_spine_net1_rx_full),
    .spine_net2_rx_data(gateway_tx_data[4]),
    .spine_net2_rx_valid(gateway_tx_valid[4]),
    .spine_net2_rx_clk(gateway_tx_clk[4]),
    .spine_net2_rx_full(gateway_tx_full[4]),
    .spine_net2_tx_data(gateway_rx_data[4]),
    .spine_net2_tx_valid(gateway_rx_valid[4]),
    .spine_net2_tx_clk(gateway_rx_clk[4]),
    .spine_net2_tx_full(gateway_rx_full[4]),
    .outer_net1_rx_data(east0_net1_rx_data),
    .outer_net1_rx_valid(east0_net1_rx_valid),
    .outer_net1_rx_clk(east0_net1_rx_clk),
    .outer_net1_rx_full(east0_net1_rx_full),
    .outer_net1_tx_data(east0_net1_tx_data),
    .outer_net1_tx_valid(east0_net1_tx_valid),
    .outer_net1_tx_clk(east0_net1_tx_clk),
    .outer_net1_tx_full(east0_net1_tx_full),
    .outer_net2_rx_data(east0_net2_rx_data),
    .outer_net2_rx_valid(east0_net2_rx_valid),
    .outer_net2_rx_clk(east0_net2_rx_clk),
    .outer_net2_rx_full(east0_net2_rx_full),
    .outer_net2_tx_data(east0_net2_tx_data),
    .outer_net2_tx_valid(east0_net2_tx_valid),
    .outer_net2_tx_clk(east0_net2_tx_clk),
    .outer_net2_tx_full(east0_net2_tx_full)
  );

  dspc_tile u_tile_e1 (
    .clk(tile_clk[5]),
    .rst_n(tile_rst_n),
    .load(load[5]),
    .loading(loading[5]),
    .halted(halted[5]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[11:10]),
    .scan_out(tile_scan_out[5]),
    .north_net1_rx_data(e2_south_net1_tx_data),
    .north_net1_rx_valid(e2_south_net1_tx_valid),
    .north_net1_rx_clk(e2_south_net1_tx_clk),
    .north_net1_rx_full(e1_north_net1_rx_full),
    .north_net1_tx_data(e1_north_net1_tx_data),
    .north_net1_tx_valid(e1_north_net1_tx_valid),
    .north_net1_tx_clk(e1_north_net1_tx_clk),
    .north_net1_tx_full(e2_south_net1_rx_full),
    .north_net2_rx_data(e2_south_net2_tx_data),
    .north_net2_rx_valid(e2_south_net2_tx_valid),
    .north_net2_rx_clk(e2_south_net2_tx_clk),
    .north_net2_rx_full(e1_north_net2_rx_full),
    .north_net2_tx_data(e1_north_net2_tx_data),
    .north_net2_tx_valid(e1_north_net2_tx_valid),
    .north_net2_tx_clk(e1_north_net2_tx_clk),
    .north_net2_tx_full(e2_south_net2_rx_full),
    .south_net1_rx_data(e0_north_net1_tx_data),
    .south_net1_rx_valid(e0_north_net1_tx_valid),
    .south_net1_rx_clk(e0_north_net1_tx_clk),
    .south_net1_rx_full(e1_south_net1_rx_full),
    .south_net1_tx_data(e1_south_net1_tx_data),
    .south_net1_tx_valid(e1_south_net1_tx_valid),
    .south_net1_tx_clk(e1_south_net1_tx_clk),
    .south_net1_tx_full(e0_north_net1_rx_full),
    .south_net2_rx_data(e0_north_net2_tx_data),
    .south_net2_rx_valid(e0_north_net2_tx_valid),
    .south_net2_rx_clk(e0_north_net2_tx_clk),
    .south_net2_rx_full(e1_south_net2_rx_full),
    .south_net2_tx_data(e1_south_net2_tx_data),
    .south_net2_tx_valid(e1_south_net2_tx_valid),
    .south_net2_tx_clk(e1_south_net2_tx_clk),
    .south_net2_tx_full(e0_north_net2_rx_full),
    .spine_net1_rx_data(w1_spine_net1_tx_data),
    .spine_net1_rx_valid(w1_spine_net1_tx_valid),
    .spine_net1_rx_clk(w1_spine_net1_tx_clk),
    .spine_net1_rx_full(e1_spine_net1_rx_full),
    .spine_net1_tx_data(e1_spine_net1_tx_data),
    .spine_net1_tx_valid(e1_spine_net1_tx_valid),
    .spine_net1_tx_clk(e1_spine_net1_tx_clk),
    .spine_net1_tx_full(w1_spine_net1_rx_full),
    .spine_net2_rx_data(gateway_tx_data[5]),
    .spine_net2_rx_valid(gateway_tx_valid[5]),
    .spine_net2_rx_clk(gateway_tx_clk[5]),
    .spine_net2_rx_full(gateway_tx_full[5]),
    .spine_net2_tx_data(gateway_rx_data[5]),
    .spine_net2_tx_valid(gateway_rx_valid[5]),
    .spine_net2_tx_clk(gateway_rx_clk[5]),
    .spine_net2_tx_full(gateway_rx_full[5]),
    .outer_net1_rx_data(east1_net1_rx_data),
    .outer_net1_rx_valid(east1_net1_rx_valid),
    .outer_net1_rx_clk(east1_net1_rx_clk),
    .outer_net1_rx_full(east1_net1_rx_full),
    .outer_net1_tx_data(east1_net1_tx_data),
    .outer_net1_tx_valid(east1_net1_tx_valid),
    .outer_net1_tx_clk(east1_net1_tx_clk),
    .outer_net1_tx_full(east1_net1_tx_full),
    .outer_net2_rx_data(east1_net2_rx_data),
    .outer_net2_rx_valid(east1_net2_rx_valid),
    .outer_net2_rx_clk(east1_net2_rx_clk),
    .outer_net2_rx_full(east1_net2_rx_full),
    .outer_net2_tx_data(east1_net2_tx_data),
    .outer_net2_tx_valid(east1_net2_tx_valid),
    .outer_net2_tx_clk(east1_net2_tx_clk),
    .outer_net2_tx_full(east1_net2_tx_full)
  );

  dspc_tile u_tile_e2 (
    .clk(tile_clk[6]),
    .rst_n(tile_rst_n),
    .load(load[6]),
    .loading(loading[6]),
    .halted(halted[6]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[13:12]),
    .scan_out(tile_scan_out[6]),
    .north_net1_rx_data(e3_south_net1_tx_data),
    .north_net1_rx_valid(e3_south_net1_tx_valid),
    .north_net1_rx_clk(e3_south_net1_tx_clk),
    .north_net1_rx_full(e2_north_net1_rx_full),
    .north_net1_tx_data(e2_north_net1_tx_data),
    .north_net1_tx_valid(e2_north_net1_tx_valid),
    .north_net1_tx_clk(e2_north_net1_tx_clk),
    .north_net1_tx_full(e3_south_net1_rx_full),
    .north_net2_rx_data(e3_south_net2_tx_data),
    .north_net2_rx_valid(e3_south_net2_tx_valid),
    .north_net2_rx_clk(e3_south_net2_tx_clk),
    .north_net2_rx_full(e2_north_net2_rx_full),
    .north_net2_tx_data(e2_north_net2_tx_data),
    .north_net2_tx_valid(e2_north_net2_tx_valid),
    .north_net2_tx_clk(e2_north_net2_tx_clk),
    .north_net2_tx_full(e3_south_net2_rx_full),
    .south_net1_rx_data(e1_north_net1_tx_data),
    .south_net1_rx_valid(e1_north_net1_tx_valid),
    .south_net1_rx_clk(e1_north_net1_tx_clk),
    .south_net1_rx_full(e2_south_net1_rx_full),
    .south_net1_tx_data(e2_south_net1_tx_data),
    .south_net1_tx_valid(e2_south_net1_tx_valid),
    .south_net1_tx_clk(e2_south_net1_tx_clk),
    .south_net1_tx_full(e1_north_net1_rx_full),
    .south_net2_rx_data(e1_north_net2_tx_data),
    .south_net2_rx_valid(e1_north_net2_tx_valid),
    .south_net2_rx_clk(e1_north_net2_tx_clk),
    .south_net2_rx_full(e2_south_net2_rx_full),
    .south_net2_tx_data(e2_south_net2_tx_data),
    .south_net2_tx_valid(e2_south_net2_tx_valid),
    .south_net2_tx_clk(e2_south_net2_tx_clk),
    .south_net2_tx_full(e1_north_net2_rx_full),
    .spine_net1_rx_data(w2_spine_net1_tx_data),
    .spine_net1_rx_valid(w2_spine_net1_tx_valid),
    .spine_net1_rx_clk(w2_spine_net1_tx_clk),
    .spine_net1_rx_full(e2_spine_net1_rx_full),
    .spine_net1_tx_data(e2_spine_net1_tx_data),
    .spine_net1_tx_valid(e2_spine_net1_tx_valid),
    .spine_net1_tx_clk(e2_spine_net1_tx_clk),
    .spine_net1_tx_full(w2_spine_net1_rx_full),
    .spine_net2_rx_data(gateway_tx_data[6]),
    .spine_net2_rx_valid(gateway_tx_valid[6]),
    .spine_net2_rx_clk(gateway_tx_clk[6]),
    .spine_net2_rx_full(gateway_tx_full[6]),
    .spine_net2_tx_data(gateway_rx_data[6]),
    .spine_net2_tx_valid(gateway_rx_valid[6]),
    .spine_net2_tx_clk(gateway_rx_clk[6]),
    .spine_net2_tx_full(gateway_rx_full[6]),
    .outer_net1_rx_data(east2_net1_rx_data),
    .outer_net1_rx_valid(east2_net1_rx_valid),
    .outer_net1_rx_clk(east2_net1_rx_clk),
    .outer_net1_rx_full(east2_net1_rx_full),
    .outer_net1_tx_data(east2_net1_tx_data),
    .outer_net1_tx_valid(east2_net1_tx_valid),
    .outer_net1_tx_clk(east2_net1_tx_clk),
    .outer_net1_tx_full(east2_net1_tx_full),
    .outer_net2_rx_data(east2_net2_rx_data),
    .outer_net2_rx_valid(east2_net2_rx_valid),
    .outer_net2_rx_clk(east2_net2_rx_clk),
    .outer_net2_rx_full(east2_net2_rx_full),
    .outer_net2_tx_data(east2_net2_tx_data),
    .outer_net2_tx_valid(east2_net2_tx_valid),
    .outer_net2_tx_clk(east2_net2_tx_clk),
    .outer_net2_tx_full(east2_net2_tx_full)
  );

  dspc_tile u_tile_e3 (
    .clk(tile_clk[7]),
    .rst_n(tile_rst_n),
    .load(load[7]),
    .loading(loading[7]),
    .halted(halted[7]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[15:14]),
    .scan_out(tile_scan_out[7]),
    .north_net1_rx_data(north1_net1_rx_data),
    .north_net1_rx_valid(north1_net1_rx_valid),
    .north_net1_rx_clk(north1_net1_rx_clk),
    .north_net1_rx_full(north1_net1_rx_full),
    .north_net1_tx_data(north1_net1_tx_data),
    .north_net1_tx_valid(north1_net1_tx_valid),
    .north_net1_tx_clk(north1_net1_tx_clk),
    .north_net1_tx_full(north1_net1_tx_full),
    .north_net2_rx_data(north1_net2_rx_data),
    .north_net2_rx_valid(north1_net2_rx_valid),
    .north_net2_rx_clk(north1_net2_rx_clk),
    .north_net2_rx_full(north1_net2_rx_full),
    .north_net2_tx_data(north1_net2_tx_data),
    .north_net2_tx_valid(north1_net2_tx_valid),
    .north_net2_tx_clk(north1_net2_tx_clk),
    .north_net2_tx_full(north1_net2_tx_full),
    .south_net1_rx_data(e2_north_net1_tx_data),
    .south_net1_rx_valid(e2_north_net1_tx_valid),
    .south_net1_rx_clk(e2_north_net1_tx_clk),
    .south_net1_rx_full(e3_south_net1_rx_full),
    .south_net1_tx_data(e3_south_net1_tx_data),
    .south_net1_tx_valid(e3_south_net1_tx_valid),
    .south_net1_tx_clk(e3_south_net1_tx_clk),
    .south_net1_tx_full(e2_north_net1_rx_full),
    .south_net2_rx_data(e2_north_net2_tx_data),
    .south_net2_rx_valid(e2_north_net2_tx_valid),
    .south_net2_rx_clk(e2_north_net2_tx_clk),
    .south_net2_rx_full(e3_south_net2_rx_full),
    .south_net2_tx_data(e3_south_net2_tx_data),
    .south_net2_tx_valid(e3_south_net2_tx_valid),
    .south_net2_tx_clk(e3_south_net2_tx_clk),
    .south_net2_tx_full(e2_north_net2_rx_full),
    .spine_net1_rx_data(w3_spine_net1_tx_data),
    .spine_net1_rx_valid(w3_spine_net1_tx_valid),
    .spine_net1_rx_clk(w3_spine_net1_tx_clk),
    .spine_net1_rx_full(e3_spine_net1_rx_full),
    .spine_net1_tx_data(e3_spine_net1_tx_data),
    .spine_net1_tx_valid(e3_spine_net1_tx_valid),
    .spine_net1_tx_clk(e3_spine_net1_tx_clk),
    .spine_net1_tx_full(w3_spine_net1_rx_full),
    .spine_net2_rx_data(gateway_tx_data[7]),
    .spine_net2_rx_valid(gateway_tx_valid[7]),
    .spine_net2_rx_clk(gateway_tx_clk[7]),
    .spine_net2_rx_full(gateway_tx_full[7]),
    .spine_net2_tx_data(gateway_rx_data[7]),
    .spine_net2_tx_valid(gateway_rx_valid[7]),
    .spine_net2_tx_clk(gateway_rx_clk[7]),
    .spine_net2_tx_full(gateway_rx_full[7]),
    .outer_net1_rx_data(east3_net1_rx_data),
    .outer_net1_rx_valid(east3_net1_rx_valid),
    .outer_net1_rx_clk(east3_net1_rx_clk),
    .outer_net1_rx_full(east3_net1_rx_full),
    .outer_net1_tx_data(east3_net1_tx_data),
    .outer_net1_tx_valid(east3_net1_tx_valid),
    .outer_net1_tx_clk(east3_net1_tx_clk),
    .outer_net1_tx_full(east3_net1_tx_full),
    .outer_net2_rx_data(east3_net2_rx_data),
    .outer_net2_rx_valid(east3_net2_rx_valid),
    .outer_net2_rx_clk(east3_net2_rx_clk),
    .outer_net2_rx_full(east3_net2_rx_full),
    .outer_net2_tx_data(east3_net2_tx_data),
    .outer_net2_tx_valid(east3_net2_tx_valid),
    .outer_net2_tx_clk(east3_net2_tx_clk),
    .outer_net2_tx_full(east3_net2_tx_full)
  );

  // pass-through bus
  // the southbound bus meets station 1 at three quarters of the height and station 2
  // at a quarter, the northbound bus the reverse.
  logic [287:0] pass_south_middle;
  logic [287:0] pass_north_middle;

  dspc_pass_station u_pass_south_station_1 (
    .clk(fabric_clock),
    .data_in(pass_south_in),
    .data_out(pass_south_middle)
  );

  dspc_pass_station u_pass_south_station_2 (
    .clk(fabric_clock),
    .data_in(pass_south_middle),
    .data_out(pass_south_out)
  );

  dspc_pass_station u_pass_north_station_1 (
    .clk(fabric_clock),
    .data_in(pass_north_in),
    .data_out(pass_north_middle)
  );

  dspc_pass_station u_pass_north_station_2 (
    .clk(fabric_clock),
    .data_in(pass_north_middle),
    .data_out(pass_north_out)
  );

  // scan chains are stitched after placement
  assign scan_out = 24'd0;

endmodule
