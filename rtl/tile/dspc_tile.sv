module dspc_tile (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        load,
  output logic        loading,
  output logic        halted,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out,

  input  logic [31:0] north_net1_rx_data,
  input  logic        north_net1_rx_valid,
  input  logic        north_net1_rx_clk,
  output logic        north_net1_rx_full,
  output logic [31:0] north_net1_tx_data,
  output logic        north_net1_tx_valid,
  output logic        north_net1_tx_clk,
  input  logic        north_net1_tx_full,

  input  logic [31:0] south_net1_rx_data,
  input  logic        south_net1_rx_valid,
  input  logic        south_net1_rx_clk,
  output logic        south_net1_rx_full,
  output logic [31:0] south_net1_tx_data,
  output logic        south_net1_tx_valid,
  output logic        south_net1_tx_clk,
  input  logic        south_net1_tx_full,

  input  logic [31:0] spine_net1_rx_data,
  input  logic        spine_net1_rx_valid,
  input  logic        spine_net1_rx_clk,
  output logic        spine_net1_rx_full,
  output logic [31:0] spine_net1_tx_data,
  output logic        spine_net1_tx_valid,
  output logic        spine_net1_tx_clk,
  input  logic        spine_net1_tx_full,

  input  logic [31:0] outer_net1_rx_data,
  input  logic        outer_net1_rx_valid,
  input  logic        outer_net1_rx_clk,
  output logic        outer_net1_rx_full,
  output logic [31:0] outer_net1_tx_data,
  output logic        outer_net1_tx_valid,
  output logic        outer_net1_tx_clk,
  input  logic        outer_net1_tx_full,

  input  logic [31:0] north_net2_rx_data,
  input  logic        north_net2_rx_valid,
  input  logic        north_net2_rx_clk,
  output logic        north_net2_rx_full,
  output logic [31:0] north_net2_tx_data,
  output logic        north_net2_tx_valid,
  output logic        north_net2_tx_clk,
  input  logic        north_net2_tx_full,

  input  logic [31:0] south_net2_rx_data,
  input  logic        south_net2_rx_valid,
  input  logic        south_net2_rx_clk,
  output logic        south_net2_rx_full,
  output logic [31:0] south_net2_tx_data,
  output logic        south_net2_tx_valid,
  output logic        south_net2_tx_clk,
  input  logic        south_net2_tx_full,

  input  logic [31:0] spine_net2_rx_data,
  input  logic        spine_net2_rx_valid,
  input  logic        spine_net2_rx_clk,
  output logic        spine_net2_rx_full,
  output logic [31:0] spine_net2_tx_data,
  output logic        spine_net2_tx_valid,
  output logic        spine_net2_tx_clk,
  input  logic        spine_net2_tx_full,

  input  logic [31:0] outer_net2_rx_data,
  input  logic        outer_net2_rx_valid,
  input  logic        outer_net2_rx_clk,
  output logic        outer_net2_rx_full,
  output logic [31:0] outer_net2_tx_data,
  output logic        outer_net2_tx_valid,
  output logic        outer_net2_tx_clk,
  input  logic        outer_net2_tx_full
);

  // link pins by network, then by side (0 north, 1 south, 2 spine, 3 outer)
  logic [3:0][31:0] link_rx_data [2];
  logic [3:0]       link_rx_valid [2];
  logic [3:0]       link_rx_clk [2];
  logic [3:0]       link_rx_full [2];
  logic [3:0][31:0] link_tx_data [2];
  logic [3:0]       link_tx_valid [2];
  logic [3:0]       link_tx_clk [2];
  logic [3:0]       link_tx_full [2];

  // network 1 pins
  assign link_rx_data[0] = {outer_net1_rx_data, spine_net1_rx_data, south_net1_rx_data, north_net1_rx_data};
  assign link_rx_valid[0] = {outer_net1_rx_valid, spine_net1_rx_valid, south_net1_rx_valid, north_net1_rx_valid};
  assign link_rx_clk[0] = {outer_net1_rx_clk, spine_net1_rx_clk, south_net1_rx_clk, north_net1_rx_clk};
  assign {outer_net1_rx_full, spine_net1_rx_full, south_net1_rx_full, north_net1_rx_full} = link_rx_full[0];
  assign {outer_net1_tx_data, spine_net1_tx_data, south_net1_tx_data, north_net1_tx_data} = link_tx_data[0];
  assign {outer_net1_tx_valid, spine_net1_tx_valid, south_net1_tx_valid, north_net1_tx_valid} = link_tx_valid[0];
  assign {outer_net1_tx_clk, spine_net1_tx_clk, south_net1_tx_clk, north_net1_tx_clk} = link_tx_clk[0];
  assign link_tx_full[0] = {outer_net1_tx_full, spine_net1_tx_full, south_net1_tx_full, north_net1_tx_full};

  // network 2 pins
  assign link_rx_data[1] = {outer_net2_rx_data, spine_net2_rx_data, south_net2_rx_data, north_net2_rx_data};
  assign link_rx_valid[1] = {outer_net2_rx_valid, spine_net2_rx_valid, south_net2_rx_valid, north_net2_rx_valid};
  assign link_rx_clk[1] = {outer_net2_rx_clk, spine_net2_rx_clk, south_net2_rx_clk, north_net2_rx_clk};
  assign {outer_net2_rx_full, spine_net2_rx_full, south_net2_rx_full, north_net2_rx_full} = link_rx_full[1];
  assign {outer_net2_tx_data, spine_net2_tx_data, south_net2_tx_data, north_net2_tx_data} = link_tx_data[1];
  assign {outer_net2_tx_valid, spine_net2_tx_valid, south_net2_tx_valid, north_net2_tx_valid} = link_tx_valid[1];
  assign {outer_net2_tx_clk, spine_net2_tx_clk, south_net2_tx_clk, north_net2_tx_clk} = link_tx_clk[1];
  assign link_tx_full[1] = {outer_net2_tx_full, spine_net2_tx_full, south_net2_tx_full, north_net2_tx_full};

  assign scan_out = 2'b00;

  // reset
  logic closing;
  logic rst;

  dspc_reset_ctrl u_reset_ctrl (
    .clk(clk),
    .rst_n(rst_n),
    .closing(closing),
    .rst(rst)
  );

  // loader
  logic        core_hold;
  logic        load_begin;
  logic        load_active;
  logic        discard;
  logic        apply;
  logic        loader_pop;
  logic [1:0]  setting_write;
  logic [31:0] setting_data;
  logic        loader_imem_enable;
  logic        loader_imem_write;
  logic [7:0]  loader_imem_row;
  logic [63:0] loader_imem_write_data;
  logic [63:0] imem_data;
  logic [1:0]  select_quiet;
  logic [1:0]  net_ready;
  logic [31:0] net_head [2];

  dspc_loader u_loader (
    .clk(clk),
    .rst(rst),
    .load(load),
    .loading(loading),
    .core_hold(core_hold),
    .load_begin(load_begin),
    .load_active(load_active),
    .select_quiet(select_quiet[1]),
    .discard(discard),
    .apply(apply),
    .ready(net_ready[1]),
    .head(net_head[1]),
    .pop(loader_pop),
    .setting_write(setting_write),
    .setting_data(setting_data),
    .imem_enable(loader_imem_enable),
    .imem_write(loader_imem_write),
    .imem_row(loader_imem_row),
    .imem_write_data(loader_imem_write_data),
    .imem_read_data(imem_data)
  );

  // networks
  logic [1:0]  core_pop;
  logic [1:0]  net_pop;
  logic [1:0]  net_push;
  logic [31:0] net_push_data;
  logic [1:0]  net_push_stall;
  logic [3:0]  mask [2];
  logic [3:0]  full_sync [2];
  logic [5:0]  occupancy [2];

  // A halted tile keeps taking and dropping its input words, so that its senders
  // never stall behind it and the gateway's register writes stay reachable.
  assign net_pop[0] = core_pop[0] | (halted & net_ready[0]);
  assign net_pop[1] = core_hold ? loader_pop : core_pop[1] | (halted & net_ready[1]);

  for (genvar network = 0; network < 2; network++) begin : g_network
    logic [3:0]  direction_enable;
    logic [31:0] write_data;
    logic        write_valid;
    logic        write_clk;

    // network 2 is forced to the spine while a load is in progress
    dspc_switch u_switch (
      .clk(clk),
      .rst(rst),
      .load_begin(load_begin),
      .setting_write(setting_write[network]),
      .setting_data(setting_data),
      .apply(apply),
      .force_spine(network == 1 ? load_active : 1'b0),
      .quiet_start(network == 1 ? load_begin : 1'b0),
      .select(),
      .mask(mask[network]),
      .direction_enable(direction_enable),
      .quiet(select_quiet[network]),
      .rx_data(link_rx_data[network]),
      .rx_valid(link_rx_valid[network]),
      .rx_clk(link_rx_clk[network]),
      .write_data(write_data),
      .write_valid(write_valid),
      .write_clk(write_clk)
    );

    dspc_link_rx #(
      .DEPTH(dspc_pkg::TILE_FIFO_DEPTH),
      .F(dspc_pkg::TILE_FIFO_F),
      .FLOP_STORAGE(1'b0),
      .DIRECTIONS(4)
    ) u_rx (
      .write_clk(write_clk),
      .write_valid(write_valid),
      .write_data(write_data),
      .clk(clk),
      .rst(rst),
      .test_mode(test_mode),
      .direction_enable(direction_enable & ~{4{closing}}),
      .full(link_rx_full[network]),
      .discard(network == 1 ? discard : 1'b0),
      .pop(net_pop[network]),
      .ready(net_ready[network]),
      .head(net_head[network]),
      .occupancy(occupancy[network])
    );

    dspc_link_tx #(
      .DIRECTIONS(4)
    ) u_tx (
      .clk(clk),
      .rst(rst),
      .test_mode(test_mode),
      .direction_mask(mask[network]),
      .push(net_push[network]),
      .push_data(net_push_data),
      .push_stall(net_push_stall[network]),
      .full_sync(full_sync[network]),
      .tx_data(link_tx_data[network]),
      .tx_valid(link_tx_valid[network]),
      .tx_clk(link_tx_clk[network]),
      .tx_full(link_tx_full[network])
    );
  end

  // instruction memory
  logic       imem_enable;
  logic [7:0] imem_row;

  dspc_instruction_memory u_instruction_memory (
    .clk(clk),
    .fetch_enable(imem_enable),
    .fetch_row(imem_row),
    .read_data(imem_data),
    .load_enable(loader_imem_enable),
    .load_write(loader_imem_write),
    .load_row(loader_imem_row),
    .load_write_data(loader_imem_write_data)
  );

  // data memory and status
  logic        dmem_enable;
  logic        dmem_write;
  logic [11:0] dmem_address;
  logic [31:0] dmem_write_data;
  logic [31:0] dmem_read_data;
  logic        status_read;
  logic [31:0] status_read_data;

  dspc_data_memory u_data_memory (
    .clk(clk),
    .enable(dmem_enable),
    .write(dmem_write),
    .address(dmem_address),
    .write_data(dmem_write_data),
    .read_data(dmem_read_data),
    .status_read(status_read),
    .status_read_data(status_read_data)
  );

  dspc_status u_status (
    .clk(clk),
    .rst(rst),
    .counter_clear(apply),
    .net1_occupancy(occupancy[0]),
    .net2_occupancy(occupancy[1]),
    .net1_full(full_sync[0]),
    .net2_full(full_sync[1]),
    .read(status_read),
    .address(dmem_address),
    .read_data(status_read_data)
  );

  // core
  logic core_rst;
  logic core_halted;

  assign core_rst = rst | core_hold;

  dspc_core u_core (
    .clk(clk),
    .rst(core_rst),
    .test_mode(test_mode),
    .imem_enable(imem_enable),
    .imem_row(imem_row),
    .imem_data(imem_data),
    .dmem_enable(dmem_enable),
    .dmem_write(dmem_write),
    .dmem_address(dmem_address),
    .dmem_write_data(dmem_write_data),
    .dmem_read_data(dmem_read_data),
    .net_ready(net_ready),
    .net1_head(net_head[0]),
    .net2_head(net_head[1]),
    .net_pop(core_pop),
    .net_push(net_push),
    .net_push_data(net_push_data),
    .net_push_stall(net_push_stall),
    .halted(core_halted)
  );

  // halted clears as a load begins
  always_ff @(posedge clk) begin
    halted <= core_halted && !core_rst && !load_begin;
  end

endmodule
