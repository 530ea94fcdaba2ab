`timescale 1ps/1ps

`define LINK_WIRES(name, index) \
  logic [31:0] name``_tx_data; \
  logic        name``_rx_full; \
  logic        name``_tx_valid; \
  logic        name``_tx_clk; \
  assign rx_full[index] = name``_rx_full; \
  assign tx_valid[index] = name``_tx_valid; \
  assign tx_clk[index] = name``_tx_clk;

`define LINK_PORTS(name) \
  .name``_rx_data(32'd0), \
  .name``_rx_valid(1'b0), \
  .name``_rx_clk(1'b0), \
  .name``_rx_full(name``_rx_full), \
  .name``_tx_data(name``_tx_data), \
  .name``_tx_valid(name``_tx_valid), \
  .name``_tx_clk(name``_tx_clk), \
  .name``_tx_full(1'b0)

module dspc_reset_x_tb;

  // reset lengths, the power-up minimum in cycles of each domain
  localparam int CLUSTER_RESET_CYCLES = 64;
  localparam int FABRIC_RESET_CYCLES = 4;

  // check windows
  // rx_full must be 1 within 3 cluster cycles and 3 tile cycles of the reset request once the
  // tile clocks run. From an unknown start the tile clocks are unknown until the gateway's
  // reset controller resets the dividers, 2 + 20 cycles after the request, so the window is
  // 22 + 3 + 3 x 4 cluster cycles, rounded up.
  localparam int TREADY_CLOSED_AFTER = 3;
  localparam int RX_FULL_AFTER = 40;
  localparam int KNOWN_AFTER_RELEASE = 0;
  localparam int IDLE_CYCLES = 400;
  localparam int AFTER_LOAD_CYCLES = 400;
  localparam int WAIT_LIMIT = 5000;
  localparam int MESSAGE_LIMIT = 20;

  // beats, gateway registers and loader addresses
  // they are repeated here because a netlist run has no package
  localparam logic [3:0]  KIND_WORD = 4'd0;
  localparam logic [3:0]  KIND_REGISTER_WRITE = 4'd1;
  localparam logic [3:0]  KIND_STATUS_REQUEST = 4'd2;
  localparam logic [3:0]  KIND_STATUS_REPLY = 4'd3;
  localparam logic [7:0]  REG_LOAD = 8'h00;
  localparam logic [7:0]  STAT_STATE = 8'h00;
  localparam logic [31:0] LOAD_SWITCH_NET1 = 32'h0001_0000;
  localparam logic [31:0] LOAD_END = 32'hFFFF_FFFF;

  // load image for u_tile_w0
  localparam logic [31:0] ADDI_X30_5 = 32'h0050_0F13;
  localparam logic [31:0] EBREAK = 32'h0010_0073;
  localparam logic [31:0] NET1_OUTER_IN_OUT = 32'h0000_0083;
  localparam logic [2:0]  LOADED_TILE = 3'd0;

  // clocks
  logic clk_cluster = 1'b0;
  logic clk_fabric = 1'b0;
  int   fabric_phase;

  always #625 clk_cluster = ~clk_cluster;

  // fabric edges stay on multiples of 10 ps, so the 125 ps sampling grid below never meets an edge
  initial begin
    fabric_phase = 10 * $urandom_range(5, 95);
    #(fabric_phase);
    forever #500 clk_fabric = ~clk_fabric;
  end

  // cluster ports
  logic         rst_cluster_n = 1'b0;
  logic         rst_fabric_n = 1'b0;
  logic [23:0]  scan_out;
  logic [63:0]  s_axis_tdata = 64'd0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic [63:0]  m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tready = 1'b0;
  logic [287:0] pass_south_out;
  logic [287:0] pass_north_out;

  // link outputs, index 2 * link + network - 1
  logic [23:0] rx_full;
  logic [23:0] tx_valid;
  logic [23:0] tx_clk;

  `LINK_WIRES(west0_net1, 0)
  `LINK_WIRES(west0_net2, 1)
  `LINK_WIRES(west1_net1, 2)
  `LINK_WIRES(west1_net2, 3)
  `LINK_WIRES(west2_net1, 4)
  `LINK_WIRES(west2_net2, 5)
  `LINK_WIRES(west3_net1, 6)
  `LINK_WIRES(west3_net2, 7)
  `LINK_WIRES(east0_net1, 8)
  `LINK_WIRES(east0_net2, 9)
  `LINK_WIRES(east1_net1, 10)
  `LINK_WIRES(east1_net2, 11)
  `LINK_WIRES(east2_net1, 12)
  `LINK_WIRES(east2_net2, 13)
  `LINK_WIRES(east3_net1, 14)
  `LINK_WIRES(east3_net2, 15)
  `LINK_WIRES(north0_net1, 16)
  `LINK_WIRES(north0_net2, 17)
  `LINK_WIRES(north1_net1, 18)
  `LINK_WIRES(north1_net2, 19)
  `LINK_WIRES(south0_net1, 20)
  `LINK_WIRES(south0_net2, 21)
  `LINK_WIRES(south1_net1, 22)
  `LINK_WIRES(south1_net2, 23)

  dspc_cluster u_cluster (
    .clk_cluster(clk_cluster),
    .clk_fabric(clk_fabric),
    .rst_cluster_n(rst_cluster_n),
    .rst_fabric_n(rst_fabric_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(24'd0),
    .scan_out(scan_out),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .pass_south_in(288'd0),
    .pass_south_out(pass_south_out),
    .pass_north_in(288'd0),
    .pass_north_out(pass_north_out),
    `LINK_PORTS(west0_net1),
    `LINK_PORTS(west0_net2),
    `LINK_PORTS(west1_net1),
    `LINK_PORTS(west1_net2),
    `LINK_PORTS(west2_net1),
    `LINK_PORTS(west2_net2),
    `LINK_PORTS(west3_net1),
    `LINK_PORTS(west3_net2),
    `LINK_PORTS(east0_net1),
    `LINK_PORTS(east0_net2),
    `LINK_PORTS(east1_net1),
    `LINK_PORTS(east1_net2),
    `LINK_PORTS(east2_net1),
    `LINK_PORTS(east2_net2),
    `LINK_PORTS(east3_net1),
    `LINK_PORTS(east3_net2),
    `LINK_PORTS(north0_net1),
    `LINK_PORTS(north0_net2),
    `LINK_PORTS(north1_net1),
    `LINK_PORTS(north1_net2),
    `LINK_PORTS(south0_net1),
    `LINK_PORTS(south0_net2),
    `LINK_PORTS(south1_net1),
    `LINK_PORTS(south1_net2)
  );

  function automatic string link_name(input int index);
    string edges [4] = '{"west", "east", "north", "south"};
    int link = index / 2;
    int edge_index = link < 8 ? link / 4 : 2 + (link - 8) / 2;
    int row = link < 8 ? link % 4 : (link - 8) % 2;
    return $sformatf("%s%0d_net%0d", edges[edge_index], row, index % 2 + 1);
  endfunction

  // cycle counts
  int cluster_cycles = 0;
  int fabric_cycles = 0;
  int cluster_release = -1;
  int fabric_release = -1;

  always @(posedge clk_cluster) cluster_cycles <= cluster_cycles + 1;
  always @(posedge clk_fabric) fabric_cycles <= fabric_cycles + 1;

  // check on a 125 ps grid, ten samples a cluster cycle, so the high phase of every
  // forwarded clock is seen
  bit loaded = 1'b0;
  int samples = 0;
  int failures = 0;

  // the first failure of each signal is reported, the rest only counted
  int failure_count [string];
  int first_failure [string];

  function automatic void fail(input string name, input string message);
    failures++;
    if (!failure_count.exists(name)) begin
      failure_count[name] = 0;
      first_failure[name] = cluster_cycles;
      if (failure_count.num() <= MESSAGE_LIMIT) begin
        $error("%0t ps, cluster cycle %0d: %s %s", $realtime, cluster_cycles, name, message);
      end
    end
    failure_count[name]++;
  endfunction

  function automatic void check_links(input string kind, input logic [23:0] value, input logic expected, input bit value_check);
    for (int index = 0; index < 24; index++) begin
      if ($isunknown(value[index])) begin
        fail($sformatf("%s_%s", link_name(index), kind), $sformatf("is %b", value[index]));
      end else if (value_check && value[index] !== expected) begin
        fail($sformatf("%s_%s", link_name(index), kind), $sformatf("is %b, expected %b", value[index], expected));
      end
    end
  endfunction

  function automatic void check_known(input string name, input logic [63:0] value);
    if ($isunknown(value)) begin
      fail(name, $sformatf("is %h", value));
    end
  endfunction

  initial begin
    #63;
    forever begin
      samples++;

      // closing during the power-up reset
      if (cluster_release < 0) begin
        if (fabric_cycles >= TREADY_CLOSED_AFTER && s_axis_tready !== 1'b0) begin
          fail("s_axis_tready", $sformatf("is %b during reset", s_axis_tready));
        end
        if (cluster_cycles >= RX_FULL_AFTER) begin
          check_links("rx_full", rx_full, 1'b1, 1'b1);
        end
      end

      if (fabric_release >= 0 && !loaded && m_axis_tvalid !== 1'b0) begin
        fail("m_axis_tvalid", $sformatf("is %b with nothing sent", m_axis_tvalid));
      end

      // every control output after the release
      if (cluster_release >= 0 && cluster_cycles >= cluster_release + KNOWN_AFTER_RELEASE) begin
        check_known("s_axis_tready", s_axis_tready);
        check_known("m_axis_tvalid", m_axis_tvalid);
        check_links("rx_full", rx_full, 1'b1, !loaded);
        check_links("tx_valid", tx_valid, 1'b0, !loaded);
        check_links("tx_clk", tx_clk, 1'b0, !loaded);
        if (m_axis_tvalid === 1'b1) begin
          check_known("m_axis_tdata", m_axis_tdata);
        end
      end

      #125;
    end
  end

  // words on the forwarded clock of west0_net1, the outer network 1 link of u_tile_w0
  int          sent_words = 0;
  logic [31:0] sent_word;

  always @(posedge west0_net1_tx_clk) begin
    if (cluster_release >= 0) begin
      sent_words++;
      sent_word = west0_net1_tx_data;
    end
  end

  // stream transfers, driven after the falling edge and taken at the next rising edge
  task automatic send_beat(input logic [3:0] kind, input logic [2:0] tile, input logic [7:0] address, input logic [31:0] word);
    int waited = 0;
    @(negedge clk_fabric);
    s_axis_tdata = {kind, 12'd0, address, 5'd0, tile, word};
    s_axis_tvalid = 1'b1;
    while (s_axis_tready !== 1'b1) begin
      @(negedge clk_fabric);
      waited++;
      if (waited == WAIT_LIMIT) begin
        fail("s_axis_tready", "stays low");
        finish();
      end
    end
    @(negedge clk_fabric);
    s_axis_tvalid = 1'b0;
    s_axis_tdata = 64'd0;
  endtask

  task automatic take_beat(output logic [63:0] beat);
    int waited = 0;
    @(negedge clk_fabric);
    m_axis_tready = 1'b1;
    while (m_axis_tvalid !== 1'b1) begin
      @(negedge clk_fabric);
      waited++;
      if (waited == WAIT_LIMIT) begin
        fail("m_axis_tvalid", "stays low");
        finish();
      end
    end
    beat = m_axis_tdata;
    @(negedge clk_fabric);
    m_axis_tready = 1'b0;
  endtask

  task automatic finish();
    foreach (failure_count[name]) begin
      $display("%s: %0d failing samples from cluster cycle %0d", name, failure_count[name], first_failure[name]);
    end
    if (failures == 0) begin
      $display("dspc_reset_x_tb: passed, %0d samples, fabric phase %0d ps, release at cluster cycle %0d", samples, fabric_phase, cluster_release);
    end else begin
      $error("dspc_reset_x_tb: %0d failures in %0d samples", failures, samples);
    end
    $finish;
  endtask

  // sequence
  logic [63:0] reply;
  logic [31:0] state_word;

  initial begin
    // resets, held for the minimum and released after a rising edge of their own clock
    fork
      begin
        repeat (FABRIC_RESET_CYCLES) @(posedge clk_fabric);
        #100;
        rst_fabric_n = 1'b1;
        fabric_release = fabric_cycles;
      end
      begin
        repeat (CLUSTER_RESET_CYCLES) @(posedge clk_cluster);
        #100;
        rst_cluster_n = 1'b1;
        cluster_release = cluster_cycles;
      end
    join

    // idle
    repeat (IDLE_CYCLES) @(posedge clk_cluster);

    // load two instructions and the network 1 setting into u_tile_w0
    loaded = 1'b1;
    send_beat(KIND_REGISTER_WRITE, LOADED_TILE, REG_LOAD, 32'd0);
    send_beat(KIND_WORD, LOADED_TILE, 8'd0, 32'h0000_0000);
    send_beat(KIND_WORD, LOADED_TILE, 8'd0, ADDI_X30_5);
    send_beat(KIND_WORD, LOADED_TILE, 8'd0, 32'h0000_0001);
    send_beat(KIND_WORD, LOADED_TILE, 8'd0, EBREAK);
    send_beat(KIND_WORD, LOADED_TILE, 8'd0, LOAD_SWITCH_NET1);
    send_beat(KIND_WORD, LOADED_TILE, 8'd0, NET1_OUTER_IN_OUT);
    send_beat(KIND_WORD, LOADED_TILE, 8'd0, LOAD_END);

    // state of the tile until it has halted
    state_word = 32'd0;
    for (int request = 0; request < 20 && state_word[2] !== 1'b1; request++) begin
      repeat (50) @(posedge clk_cluster);
      send_beat(KIND_STATUS_REQUEST, LOADED_TILE, STAT_STATE, 32'd0);
      take_beat(reply);
      state_word = reply[31:0];
      if (reply[63:32] !== {KIND_STATUS_REPLY, 12'd0, STAT_STATE, 5'd0, LOADED_TILE}) begin
        fail("m_axis_tdata", $sformatf("status reply %h does not match its request", reply));
      end
    end
    if (state_word[2:0] !== 3'b100) begin
      fail("u_tile_w0", $sformatf("state is %b (halted, loading, load), expected 100", state_word[2:0]));
    end

    repeat (AFTER_LOAD_CYCLES) @(posedge clk_cluster);

    // the pushed word and the new input select
    if (sent_words != 1 || sent_word !== 32'd5) begin
      fail("west0_net1_tx_data", $sformatf("%0d words sent, last %h, expected one word 00000005", sent_words, sent_word));
    end
    if (west0_net1_rx_full !== 1'b0) begin
      fail("west0_net1_rx_full", $sformatf("is %b with network 1 input on the outer side", west0_net1_rx_full));
    end

    finish();
  end

endmodule
