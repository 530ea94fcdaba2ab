
`define EDGE_LINK(name, number) \
  logic [31:0] name``_rx_data; \
  logic        name``_rx_valid; \
  logic        name``_rx_clk; \
  logic        name``_rx_full; \
  logic [31:0] name``_tx_data; \
  logic        name``_tx_valid; \
  logic        name``_tx_clk; \
  logic        name``_tx_full; \
  link_model u_edge_``name ( \
    .id(64 + number), \
    .clk(clk_neighbor), \
    .rst(neighbor_rst), \
    .closing(1'b0), \
    .test_mode(1'b0), \
    .rx_data(name``_tx_data), \
    .rx_valid(name``_tx_valid), \
    .rx_clk(name``_tx_clk), \
    .rx_full(name``_tx_full), \
    .tx_data(name``_rx_data), \
    .tx_valid(name``_rx_valid), \
    .tx_clk(name``_rx_clk), \
    .tx_full(name``_rx_full) \
  );

module tb_spine;

  import spine_bench_pkg::*;
  import dspc_pkg::*;

  localparam realtime CLUSTER_PERIOD = 1250;
  localparam realtime FABRIC_PERIOD = 1000;

  // clocks
  logic clk_cluster = 1'b0;
  logic clk_fabric = 1'b0;
  logic clk_neighbor = 1'b0;

  always #625 clk_cluster = ~clk_cluster;

  initial begin
    #137;
    forever #500 clk_fabric = ~clk_fabric;
  end

  initial begin
    #311;
    forever #625 clk_neighbor = ~clk_neighbor;
  end

  // cluster ports
  logic          rst_cluster_n;
  logic          rst_fabric_n;
  logic          test_mode;
  logic          scan_en;
  logic [23:0]   scan_in;
  logic [23:0]   scan_out;
  logic [63:0]   s_axis_tdata;
  logic          s_axis_tvalid;
  logic          s_axis_tready;
  logic [63:0]   m_axis_tdata;
  logic          m_axis_tvalid;
  logic          m_axis_tready;
  logic [287:0]  pass_south_in;
  logic [287:0]  pass_south_out;
  logic [287:0]  pass_north_in;
  logic [287:0]  pass_north_out;
  logic          neighbor_rst;

  `EDGE_LINK(west0_net1, 0)
  `EDGE_LINK(west0_net2, 1)
  `EDGE_LINK(west1_net1, 2)
  `EDGE_LINK(west1_net2, 3)
  `EDGE_LINK(west2_net1, 4)
  `EDGE_LINK(west2_net2, 5)
  `EDGE_LINK(west3_net1, 6)
  `EDGE_LINK(west3_net2, 7)
  `EDGE_LINK(east0_net1, 8)
  `EDGE_LINK(east0_net2, 9)
  `EDGE_LINK(east1_net1, 10)
  `EDGE_LINK(east1_net2, 11)
  `EDGE_LINK(east2_net1, 12)
  `EDGE_LINK(east2_net2, 13)
  `EDGE_LINK(east3_net1, 14)
  `EDGE_LINK(east3_net2, 15)
  `EDGE_LINK(north0_net1, 16)
  `EDGE_LINK(north0_net2, 17)
  `EDGE_LINK(north1_net1, 18)
  `EDGE_LINK(north1_net2, 19)
  `EDGE_LINK(south0_net1, 20)
  `EDGE_LINK(south0_net2, 21)
  `EDGE_LINK(south1_net1, 22)
  `EDGE_LINK(south1_net2, 23)

  dspc_cluster u_dut (.*);

  // results
  int passed = 0;
  int failed = 0;

  task automatic report(input string name, input bit ok, input string detail = "");
    if (ok) begin
      passed++;
      $display("PASS %s %s", name, detail);
    end else begin
      failed++;
      $display("FAIL %s %s", name, detail);
    end
  endtask

  bit ok;

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      ok = 1'b0;
      $display("  not met: %s", what);
    end
  endtask

  // inbound stream driver
  logic [63:0] inbound [$];

  always @(posedge clk_fabric) begin
    if (s_axis_tvalid && s_axis_tready) begin
      void'(inbound.pop_front());
    end
    if (inbound.size() > 0) begin
      s_axis_tvalid <= 1'b1;
      s_axis_tdata <= inbound[0];
    end else begin
      s_axis_tvalid <= 1'b0;
    end
  end

  // outbound stream monitor
  bit          ready_hold = 1'b0;
  bit          ready_random = 1'b0;
  logic [31:0] tile_out [8][DEPTH];
  int          tile_out_count [8];
  int          word_order [$];
  logic [63:0] replies [$];
  int          bad_beats = 0;
  int          axi_errors = 0;
  int          fabric_reset_recent = 0;
  logic        last_valid = 1'b0;
  logic        last_ready = 1'b0;
  logic [63:0] last_data;

  always @(negedge clk_fabric) begin
    m_axis_tready <= ready_hold ? 1'b0 : (ready_random ? 1'($urandom_range(0, 1)) : 1'b1);
  end

  always @(posedge clk_fabric) begin
    if (m_axis_tvalid && m_axis_tready) begin
      if (m_axis_tdata[63:60] == KIND_WORD && m_axis_tdata[59:35] == 25'd0) begin
        tile_out[m_axis_tdata[34:32]][tile_out_count[m_axis_tdata[34:32]] % DEPTH] = m_axis_tdata[31:0];
        tile_out_count[m_axis_tdata[34:32]]++;
        word_order.push_back(int'(m_axis_tdata[34:32]));
      end else if (m_axis_tdata[63:60] == KIND_STATUS_REPLY && m_axis_tdata[59:48] == 12'd0 && m_axis_tdata[39:35] == 5'd0) begin
        replies.push_back(m_axis_tdata);
      end else begin
        bad_beats++;
      end
    end
    if (!rst_fabric_n) begin
      fabric_reset_recent = 8;
    end else if (fabric_reset_recent > 0) begin
      fabric_reset_recent--;
    end
    if (last_valid && !last_ready && fabric_reset_recent == 0) begin
      if (!m_axis_tvalid || m_axis_tdata != last_data) begin
        axi_errors++;
      end
    end
    last_valid <= m_axis_tvalid;
    last_ready <= m_axis_tready;
    last_data <= m_axis_tdata;
  end

  // gateway receive FIFOs must never pass their depth
  int gateway_overflow = 0;

  for (genvar tile = 0; tile < 8; tile++) begin : g_overflow_watch
    always @(posedge clk_cluster) begin
      if (u_dut.u_gateway.g_link[tile].u_receiver.used > 5'd16) begin
        gateway_overflow++;
      end
    end
  end

  // tile clocks: pulse widths and periods
  realtime tile_edge [8];
  realtime tile_rise [8];
  realtime watched_periods [$];
  int      watched_tile = 1;
  int      glitches = 0;

  for (genvar tile = 0; tile < 8; tile++) begin : g_clock_watch
    always @(u_dut.tile_clk[tile]) begin
      if ($realtime - tile_edge[tile] < 600 && tile_edge[tile] > 0) begin
        glitches++;
      end
      tile_edge[tile] = $realtime;
      if (u_dut.tile_clk[tile]) begin
        if (tile_rise[tile] > 0 && tile == watched_tile) begin
          watched_periods.push_back($realtime - tile_rise[tile]);
        end
        tile_rise[tile] = $realtime;
      end
    end
  end

  // pass-through bus: a value presented before edge k appears after edge k+1
  logic [287:0] south_history [2];
  logic [287:0] north_history [2];
  int           pass_checks = 0;
  int           pass_errors = 0;
  bit           pass_check_on = 1'b0;

  always @(posedge clk_fabric) begin
    south_history[1] <= south_history[0];
    south_history[0] <= pass_south_in;
    north_history[1] <= north_history[0];
    north_history[0] <= pass_north_in;
    #100;
    for (int part = 0; part < 9; part++) begin
      pass_south_in[part * 32 +: 32] = $urandom();
      pass_north_in[part * 32 +: 32] = $urandom();
    end
  end

  always @(negedge clk_fabric) begin
    if (pass_check_on) begin
      pass_checks++;
      if (pass_south_out != south_history[1] || pass_north_out != north_history[1]) begin
        pass_errors++;
      end
    end
  end

  // beat builders and checks
  function automatic logic [63:0] beat(input logic [3:0] kind, input int tile, input logic [7:0] address, input logic [31:0] word);
    return {kind, 12'd0, address, 5'd0, 3'(tile), word};
  endfunction

  task automatic send_word(input int tile, input logic [31:0] word);
    inbound.push_back(beat(KIND_WORD, tile, 8'd0, word));
  endtask

  task automatic write_register(input int tile, input logic [7:0] address, input logic [31:0] value);
    inbound.push_back(beat(KIND_REGISTER_WRITE, tile, address, value));
  endtask

  // bench actions move 1 ps off the cluster clock edge, where the tile models act
  task automatic cycles(input int count);
    repeat (count) @(posedge clk_cluster);
    #1;
  endtask

  task automatic drain_inbound();
    int limit;
    limit = 0;
    while (inbound.size() > 0 && limit < 100000) begin
      @(posedge clk_fabric);
      limit++;
    end
  endtask

  task automatic wait_reply(input int tile, input logic [7:0] address, output logic [31:0] value);
    int limit;
    bit found;
    found = 1'b0;
    limit = 0;
    value = 32'hDEAD_DEAD;
    while (!found && limit < 20000) begin
      @(posedge clk_fabric);
      limit++;
      foreach (replies[position]) begin
        if (!found && replies[position][47:40] == address && replies[position][34:32] == 3'(tile)) begin
          value = replies[position][31:0];
          replies.delete(position);
          found = 1'b1;
        end
      end
    end
    if (!found) begin
      $display("status request tile %0d address %0h got no reply", tile, address);
    end
  endtask

  task automatic status(input int tile, input logic [7:0] address, output logic [31:0] value);
    inbound.push_back(beat(KIND_STATUS_REQUEST, tile, address, 32'd0));
    wait_reply(tile, address, value);
  endtask

  function automatic int link_id(input int tile, input int link);
    return tile * 8 + link;
  endfunction

  function automatic int tile_number(input int column, input int row);
    return column * 4 + row;
  endfunction

  // the link model that faces each tile link (network 1 and 2 alike)
  function automatic int partner(input int tile, input int link);
    int column;
    int row;
    int net;
    int side;
    column = tile / 4;
    row = tile % 4;
    net = link % 2;
    side = link / 2;
    case (side)
      0: return (row == 3) ? 64 + (8 + column) * 2 + net : link_id(tile_number(column, row + 1), 2 + net);
      1: return (row == 0) ? 64 + (10 + column) * 2 + net : link_id(tile_number(column, row - 1), 0 + net);
      2: return (net == 0) ? link_id(tile_number(1 - column, row), 4) : -1;
      default: return 64 + (column * 4 + row) * 2 + net;
    endcase
  endfunction

  // the tile models keep their own place in their network 2 logs
  task automatic clear_logs();
    for (int id = 0; id < LINKS; id++) begin
      if (id >= 64 || id % 8 != 5) begin
        receive_count[id] = 0;
      end
    end
    for (int tile = 0; tile < 8; tile++) begin
      tile_out_count[tile] = 0;
      stream_count[tile] = 0;
    end
    word_order.delete();
    replies.delete();
  endtask

  function automatic bit stream_is(input int tile, input logic [31:0] expected [$]);
    if (stream_count[tile] != expected.size()) begin
      return 1'b0;
    end
    foreach (expected[position]) begin
      if (stream_buffer[tile][position] != expected[position]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic bit tile_out_is(input int tile, input logic [31:0] expected [$]);
    if (tile_out_count[tile] != expected.size()) begin
      return 1'b0;
    end
    foreach (expected[position]) begin
      if (tile_out[tile][position] != expected[position]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic bit image_is(input int tile, input logic [31:0] pairs [$]);
    if (image_count[tile] - image_start[tile] != pairs.size()) begin
      return 1'b0;
    end
    foreach (pairs[position]) begin
      if (image_buffer[tile][image_start[tile] + position] != pairs[position]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // a real tile shows the end of its load only in the gateway's status
  task automatic load_real(input int tile, input logic [31:0] pairs [$]);
    logic [31:0] state;
    int          tries;
    write_register(tile, REG_LOAD, 32'd0);
    foreach (pairs[position]) begin
      send_word(tile, pairs[position]);
    end
    send_word(tile, 32'hFFFF_FFFF);
    state = 32'd3;
    tries = 0;
    while (state[1:0] != 2'b00 && tries < 50) begin
      status(tile, STAT_STATE, state);
      tries++;
    end
    if (state[1:0] != 2'b00) begin
      $display("tile %0d did not finish its load", tile);
    end
  endtask

  task automatic load_tile(input int tile, input logic [31:0] pairs [$]);
    int finished;
    int limit;
    finished = loads_finished[tile];
    write_register(tile, REG_LOAD, 32'd0);
    foreach (pairs[position]) begin
      send_word(tile, pairs[position]);
    end
    send_word(tile, 32'hFFFF_FFFF);
    limit = 0;
    while (loads_finished[tile] == finished && limit < 20000) begin
      cycles(1);
      limit++;
    end
  endtask

  // tests
  logic [31:0] value;
  logic [31:0] expected [$];
  logic [31:0] pairs [$];
  logic [31:0] empty [$];
  string       detail;

  initial begin
    rst_cluster_n = 1'b0;
    rst_fabric_n = 1'b0;
    neighbor_rst = 1'b1;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 24'd0;
    s_axis_tvalid = 1'b0;
    s_axis_tdata = 64'd0;
    pass_south_in = '0;
    pass_north_in = '0;

    // power-up reset
    cycles(80);
    rst_fabric_n = 1'b1;
    neighbor_rst = 1'b0;
    cycles(3);
    rst_cluster_n = 1'b1;
    wait (s_axis_tready);
    cycles(40);
    pass_check_on = 1'b1;

`ifdef REAL_TILE
    // real tiles: an echo program on network 2, loaded through the gateway
    pairs = '{32'h0000_0000, 32'h000F_8FB3, 32'h0000_0001, 32'hFFDF_F06F, 32'h0001_0001, 32'h0000_0042};
    ok = 1'b1;
    for (int tile = 0; tile < 8; tile++) begin
      load_real(tile, pairs);
    end
    for (int number = 0; number < 20; number++) begin
      for (int tile = 0; tile < 8; tile++) begin
        send_word(tile, 32'hE000_0000 | (tile << 16) | number);
      end
    end
    drain_inbound();
    cycles(400);
    for (int tile = 0; tile < 8; tile++) begin
      expected.delete();
      for (int number = 0; number < 20; number++) begin
        expected.push_back(32'hE000_0000 | (tile << 16) | number);
      end
      if (!tile_out_is(tile, expected)) begin
        ok = 1'b0;
        $display("tile %0d echoed %0d words", tile, tile_out_count[tile]);
      end
    end
    report("real_tile_echo", ok);
    clear_logs();

    // a divided tile loads and echoes as well
    ok = 1'b1;
    write_register(3, REG_DIVIDE, 32'd2);
    load_real(3, pairs);
    status(3, STAT_STATE, value);
    check(value == 32'h0000_0220, "value == 32'h0000_0220");
    for (int number = 0; number < 30; number++) begin
      send_word(3, 32'hD000_0000 | number);
    end
    drain_inbound();
    cycles(600);
    expected.delete();
    for (int number = 0; number < 30; number++) begin
      expected.push_back(32'hD000_0000 | number);
    end
    check(tile_out_is(3, expected), "tile_out_is(3, expected)");
    check(glitches == 0, "glitches == 0");
    report("real_tile_divided", ok);
    clear_logs();

    // a program that halts at once: words for the tile are dropped and counted
    ok = 1'b1;
    load_real(6, '{32'h0000_0000, 32'h0000_0073, 32'h0000_0001, 32'h0000_0073});
    cycles(50);
    status(6, STAT_STATE, value);
    check(value[2] == 1'b1, "value[2] == 1'b1");
    send_word(6, 32'h6000_0001);
    send_word(6, 32'h6000_0002);
    drain_inbound();
    cycles(50);
    status(6, STAT_DROPPED, value);
    check(value == 32'd2, "value == 32'd2");
    load_real(6, pairs);
    send_word(6, 32'h6000_0003);
    drain_inbound();
    cycles(100);
    check(tile_out_count[6] == 1 && tile_out[6][0] == 32'h6000_0003, "tile_out_count[6] == 1 && tile_out[6][0] == 32'h6000_0003");
    report("real_tile_halted", ok);

    clear_logs();

    // a LOAD that restarts a load two words in: tile 3 at divide-by-4, tile 2 at divide-by-1 with divide-by-2 written
    ok = 1'b1;
    write_register(0, REG_TIMEOUT, 32'd0);
    write_register(2, REG_DIVIDE, 32'd1);
    for (int tile = 2; tile < 4; tile++) begin
      logic [31:0] reply;
      write_register(tile, REG_LOAD, 32'd0);
      send_word(tile, pairs[0]);
      send_word(tile, pairs[1]);
      write_register(tile, REG_LOAD, 32'd0);
      foreach (pairs[position]) begin
        send_word(tile, pairs[position]);
      end
      send_word(tile, 32'hFFFF_FFFF);
      inbound.push_back(beat(KIND_STATUS_REQUEST, tile, STAT_STATE, 32'd0));
      wait_reply(tile, STAT_STATE, reply);
      check(reply != 32'hDEAD_DEAD, $sformatf("tile %0d status reply behind the restarted image", tile));
    end
    cycles(300);
    status(2, STAT_STATE, value);
    check(value == 32'h0000_0110, "value == 32'h0000_0110");
    status(3, STAT_STATE, value);
    check(value == 32'h0000_0220, "value == 32'h0000_0220");
    for (int number = 0; number < 10; number++) begin
      send_word(2, 32'h2200_0000 | number);
      send_word(3, 32'h3300_0000 | number);
    end
    drain_inbound();
    cycles(400);
    for (int tile = 2; tile < 4; tile++) begin
      expected.delete();
      for (int number = 0; number < 10; number++) begin
        expected.push_back((tile == 2 ? 32'h2200_0000 : 32'h3300_0000) | number);
      end
      check(tile_out_is(tile, expected), $sformatf("tile %0d echoes after the restarted load", tile));
    end
    report("real_tile_load_restart", ok);
`else
    // cluster wiring, every link but the gateway's
    for (int tile = 0; tile < 8; tile++) begin
      for (int link = 0; link < 8; link++) begin
        if (link != 5) begin
          send(link_id(tile, link), 32'hC0DE_0000 | link_id(tile, link));
        end
      end
    end
    for (int id = 64; id < 112; id++) begin
      send(id, 32'hC0DE_0000 | id);
    end
    cycles(200);
    ok = 1'b1;
    for (int tile = 0; tile < 8; tile++) begin
      for (int link = 0; link < 8; link++) begin
        if (link != 5) begin
          int source;
          source = partner(tile, link);
          if (receive_count[link_id(tile, link)] != 1 || receive_buffer[link_id(tile, link)][0] != (32'hC0DE_0000 | source)) begin
            ok = 1'b0;
            $display("tile %0d link %0d expected word from %0d, got %0d words, first %h", tile, link, source, receive_count[link_id(tile, link)], receive_buffer[link_id(tile, link)][0]);
          end
          if (source >= 64 && (receive_count[source] != 1 || receive_buffer[source][0] != (32'hC0DE_0000 | link_id(tile, link)))) begin
            ok = 1'b0;
            $display("edge link %0d expected word from %0d, got %0d words, first %h", source, link_id(tile, link), receive_count[source], receive_buffer[source][0]);
          end
        end
      end
    end
    report("cluster_wiring", ok);
    clear_logs();

    // dispatch order: interleaved words for every tile
    for (int number = 0; number < 16; number++) begin
      for (int tile = 0; tile < 8; tile++) begin
        send_word((tile * 3 + number) % 8, 32'h1000_0000 | (((tile * 3 + number) % 8) << 16) | number);
      end
    end
    drain_inbound();
    cycles(200);
    ok = 1'b1;
    for (int tile = 0; tile < 8; tile++) begin
      expected.delete();
      for (int number = 0; number < 16; number++) begin
        expected.push_back(32'h1000_0000 | (tile << 16) | number);
      end
      if (!stream_is(tile, expected)) begin
        ok = 1'b0;
        $display("tile %0d received %0d words", tile, stream_count[tile]);
      end
    end
    report("dispatch_order", ok);

    // status replies after reset and the words above
    ok = 1'b1;
    for (int tile = 0; tile < 8; tile++) begin
      status(tile, STAT_SENT, value);
      check(value == 32'd16, "value == 32'd16");
      status(tile, STAT_DROPPED, value);
      check(value == 32'd0, "value == 32'd0");
      status(tile, STAT_STATE, value);
      check(value == 32'd0, "value == 32'd0");
    end
    status(3, STAT_TIMEOUT, value);
    check(value == 32'd0, "value == 32'd0");
    write_register(0, REG_TIMEOUT, 32'd1);
    status(5, STAT_TIMEOUT, value);
    check(value == 32'd1, "value == 32'd1");
    write_register(0, REG_TIMEOUT, 32'd0);
    status(5, STAT_TIMEOUT, value);
    check(value == 32'd0, "value == 32'd0");
    status(2, 8'h05, value);
    check(value == 32'd0, "value == 32'd0");
    status(2, 8'hFF, value);
    check(value == 32'd0, "value == 32'd0");
    inbound.push_back(beat(4'd7, 2, 8'h00, 32'h1234));
    write_register(2, REG_DIVIDE, 32'd3);
    status(2, STAT_STATE, value);
    check(value == 32'h0000_0300, "value == 32'h0000_0300");
    write_register(2, REG_DIVIDE, 32'd0);
    for (int number = 0; number < 5; number++) begin
      send(link_id(6, 5), 32'h6000_0000 | number);
    end
    cycles(100);
    status(6, STAT_RECEIVED, value);
    check(value == 32'd5, "value == 32'd5");
    cycles(50);
    check(tile_out_count[6] == 5 && bad_beats == 0 && replies.size() == 0, "tile_out_count[6] == 5 && bad_beats == 0 && replies.size() == 0");
    report("status_replies", ok);
    clear_logs();

    // holding registers: a waiting word lets other tiles pass, a second word for it blocks the head
    hold_full[link_id(2, 5)] = 1'b1;
    cycles(10);
    send_word(2, 32'h2000_00A2);
    send_word(3, 32'h2000_00B3);
    send_word(2, 32'h2000_00C2);
    send_word(4, 32'h2000_00D4);
    cycles(300);
    ok = 1'b1;
    check(stream_count[3] == 1 && stream_count[2] == 0 && stream_count[4] == 0, "stream_count[3] == 1 && stream_count[2] == 0 && stream_count[4] == 0");
    detail = $sformatf("before release: tile 2 %0d, tile 3 %0d, tile 4 %0d words", stream_count[2], stream_count[3], stream_count[4]);
    hold_full[link_id(2, 5)] = 1'b0;
    cycles(100);
    check(stream_count[2] == 2 && stream_buffer[2][0] == 32'h2000_00A2 && stream_buffer[2][1] == 32'h2000_00C2, "stream_count[2] == 2 && stream_buffer[2][0] == 32'h2000_00A2 && stream_buffer[2][1] == 32'h2000_00C2");
    check(stream_count[4] == 1, "stream_count[4] == 1");
    report("holding_registers", ok, detail);
    clear_logs();

    // halted tile: words dropped and counted, status and reload still served
    send(link_id(6, 5), 32'h6666_0001);
    halt_request[6] = 1'b1;
    cycles(20);
    for (int number = 0; number < 5; number++) begin
      send_word(6, 32'h6000_0100 | number);
    end
    send_word(7, 32'h7000_0001);
    drain_inbound();
    cycles(50);
    status(6, STAT_DROPPED, value);
    ok = 1'b1;
    check(value == 32'd5, "value == 32'd5");
    detail = $sformatf("dropped %0d", value);
    status(6, STAT_STATE, value);
    check(value[2] == 1'b1, "value[2] == 1'b1");
    check(stream_count[6] == 0 && stream_count[7] == 1, "stream_count[6] == 0 && stream_count[7] == 1");
    load_tile(6, empty);
    status(6, STAT_STATE, value);
    check(value[2:0] == 3'b000, "value[2:0] == 3'b000");
    send_word(6, 32'h6000_0200);
    drain_inbound();
    cycles(60);
    check(stream_count[6] == 1, "stream_count[6] == 1");
    report("halted_drop", ok, detail);
    clear_logs();

    // timeout off: a word waits past 4,096 cycles and is then delivered
    hold_full[link_id(7, 5)] = 1'b1;
    cycles(10);
    status(7, STAT_DROPPED, value);
    expected.delete();
    expected.push_back(value);
    send_word(7, 32'h7000_0A0A);
    cycles(5000);
    status(7, STAT_DROPPED, value);
    ok = 1'b1;
    check(value == expected[0], "value == expected[0]");
    hold_full[link_id(7, 5)] = 1'b0;
    cycles(60);
    check(stream_count[7] == 1 && stream_buffer[7][0] == 32'h7000_0A0A, "stream_count[7] == 1 && stream_buffer[7][0] == 32'h7000_0A0A");
    report("timeout_off", ok);
    clear_logs();

    // timeout on: a word is dropped after 4,096 cycles, not before
    write_register(0, REG_TIMEOUT, 32'd1);
    hold_full[link_id(7, 5)] = 1'b1;
    cycles(10);
    send_word(7, 32'h7000_0B0B);
    drain_inbound();
    cycles(3900);
    status(7, STAT_DROPPED, value);
    ok = 1'b1;
    check(value == expected[0], "value == expected[0]");
    cycles(300);
    status(7, STAT_DROPPED, value);
    check(value == expected[0] + 1, "value == expected[0] + 1");
    hold_full[link_id(7, 5)] = 1'b0;
    cycles(60);
    check(stream_count[7] == 0, "stream_count[7] == 0");
    write_register(0, REG_TIMEOUT, 32'd0);
    report("timeout_on", ok);
    clear_logs();

    // load with a word waiting: the word is discarded, the image arrives whole
    hold_full[link_id(4, 5)] = 1'b1;
    cycles(10);
    send_word(4, 32'h4000_0BAD);
    drain_inbound();
    cycles(100);
    write_register(4, REG_LOAD, 32'd0);
    drain_inbound();
    cycles(5);
    hold_full[link_id(4, 5)] = 1'b0;
    pairs = '{32'h0000_0000, 32'h1111_0000, 32'h0000_0001, 32'h1111_0001, 32'h0001_0000, 32'h0000_0042};
    foreach (pairs[position]) begin
      send_word(4, pairs[position]);
    end
    send_word(4, 32'hFFFF_FFFF);
    drain_inbound();
    cycles(200);
    ok = 1'b1;
    check(image_is(4, pairs) && stream_count[4] == 0 && loads_finished[4] == 1, "image_is(4, pairs) && stream_count[4] == 0 && loads_finished[4] == 1");
    status(4, STAT_STATE, value);
    check(value[1:0] == 2'b00, "value[1:0] == 2'b00");
    send_word(4, 32'h4000_0001);
    drain_inbound();
    cycles(60);
    check(stream_count[4] == 1 && stream_buffer[4][0] == 32'h4000_0001, "stream_count[4] == 1 && stream_buffer[4][0] == 32'h4000_0001");
    report("load_discards_waiting_word", ok);
    clear_logs();

    // restart during a load
    write_register(5, REG_LOAD, 32'd0);
    send_word(5, 32'h0000_0000);
    send_word(5, 32'hAAAA_0000);
    send_word(5, 32'h0000_0001);
    write_register(5, REG_LOAD, 32'd0);
    write_register(5, REG_LOAD, 32'd0);
    pairs = '{32'h0000_0002, 32'hCCCC_0002};
    foreach (pairs[position]) begin
      send_word(5, pairs[position]);
    end
    send_word(5, 32'hFFFF_FFFF);
    drain_inbound();
    cycles(300);
    ok = 1'b1;
    check(image_is(5, pairs) && loads_finished[5] == 1 && loads_started[5] == 2, "image_is(5, pairs) && loads_finished[5] == 1 && loads_started[5] == 2");
    status(5, STAT_STATE, value);
    check(value[1:0] == 2'b00, "value[1:0] == 2'b00");
    if (!ok) begin
      for (int position = image_start[5]; position < image_count[5]; position++) begin
        $display("tile 5 image word %0d: %h", position - image_start[5], image_buffer[5][position]);
      end
    end
    report("load_restart", ok, $sformatf("started %0d finished %0d", loads_started[5], loads_finished[5]));
    clear_logs();

    // divider ratios and their change
    begin
      int ratios [4] = '{1, 2, 3, 0};
      int divisors [4] = '{2, 4, 4, 1};
      int previous;
      previous = 1;
      ok = 1'b1;
      for (int step = 0; step < 4; step++) begin
        realtime first_new;
        int position;
        write_register(1, REG_DIVIDE, ratios[step]);
        cycles(10);
        watched_periods.delete();
        load_tile(1, empty);
        cycles(100);
        status(1, STAT_STATE, value);
        check(value[5:4] == 2'(divisors[step] == 4 ? 2 : divisors[step] / 2) && value[9:8] == 2'(ratios[step]), "value[5:4] == 2'(divisors[step] == 4 ? 2 : divisors[step] / 2) && value[9:8] == 2'(ratios[step])");
        position = 0;
        while (position < watched_periods.size() && watched_periods[position] == previous * CLUSTER_PERIOD) begin
          position++;
        end
        if (divisors[step] != previous) begin
          if (position >= watched_periods.size() || watched_periods[position] != (previous + 2) * CLUSTER_PERIOD) begin
            ok = 1'b0;
            $display("ratio %0d: no gap of %0d root cycles", ratios[step], previous + 2);
          end
          position++;
        end
        for (int later = position; later < watched_periods.size(); later++) begin
          if (watched_periods[later] != divisors[step] * CLUSTER_PERIOD) begin
            ok = 1'b0;
            $display("ratio %0d: period %0t at %0d", ratios[step], watched_periods[later], later);
          end
        end
        previous = divisors[step];
      end
      check(glitches == 0, "glitches == 0");
      report("divider_ratios", ok, $sformatf("glitches %0d", glitches));
    end
    clear_logs();

    // backpressure: m_axis held 6 us with the timeout off, then round robin while every tile has a backlog
    ready_hold = 1'b1;
    hold_full[link_id(5, 5)] = 1'b1;
    for (int tile = 0; tile < 8; tile++) begin
      for (int number = 0; number < 150; number++) begin
        send(link_id(tile, 5), 32'h8000_0000 | (tile << 16) | number);
      end
    end
    for (int number = 0; number < 30; number++) begin
      send_word(5, 32'h5500_0000 | number);
    end
    #6us;
    ok = 1'b1;
    check(m_axis_tvalid, "m_axis_tvalid");
    ready_hold = 1'b0;
    hold_full[link_id(5, 5)] = 1'b0;
    cycles(3000);
    for (int tile = 0; tile < 8; tile++) begin
      expected.delete();
      for (int number = 0; number < 150; number++) begin
        expected.push_back(32'h8000_0000 | (tile << 16) | number);
      end
      if (!tile_out_is(tile, expected)) begin
        ok = 1'b0;
        $display("tile %0d delivered %0d words, not in order or incomplete", tile, tile_out_count[tile]);
      end
    end
    expected.delete();
    for (int number = 0; number < 30; number++) begin
      expected.push_back(32'h5500_0000 | number);
    end
    check(stream_is(5, expected), "stream_is(5, expected)");
    status(5, STAT_DROPPED, value);
    check(value == 32'd0, "value == 32'd0");
    check(gateway_overflow == 0 && axi_errors == 0, "gateway_overflow == 0 && axi_errors == 0");
    report("backpressure_6us", ok);
    ok = 1'b1;
    for (int position = 100; position < 900; position++) begin
      if (word_order[position + 1] != (word_order[position] + 1) % 8) begin
        ok = 1'b0;
      end
    end
    report("round_robin", ok, $sformatf("order from beat 100: %0d %0d %0d %0d %0d %0d %0d %0d %0d", word_order[100], word_order[101], word_order[102],
      word_order[103], word_order[104], word_order[105], word_order[106], word_order[107], word_order[108]));
    clear_logs();

    // status replies share the outbound path with a full load of words
    for (int tile = 0; tile < 8; tile++) begin
      for (int number = 0; number < 40; number++) begin
        send(link_id(tile, 5), 32'h9000_0000 | (tile << 16) | number);
      end
    end
    cycles(20);
    ok = 1'b1;
    for (int tile = 0; tile < 8; tile++) begin
      status(tile, STAT_STATE, value);
      check(value == 32'd0, "value == 32'd0");
    end
    cycles(400);
    for (int tile = 0; tile < 8; tile++) begin
      check(tile_out_count[tile] == 40, "tile_out_count[tile] == 40");
    end
    report("status_with_traffic", ok);
    clear_logs();

    // fabric reset alone, in traffic
    begin
      int sent_before;
      int accepted_first;
      hold_full[link_id(2, 5)] = 1'b1;
      cycles(10);
      send_word(2, 32'h2222_F00D);
      drain_inbound();
      cycles(20);
      status(2, STAT_SENT, value);
      sent_before = value;
      ready_random = 1'b1;
      for (int tile = 0; tile < 8; tile++) begin
        for (int number = 0; number < 100; number++) begin
          send(link_id(tile, 5), 32'hA000_0000 | (tile << 16) | number);
        end
      end
      for (int number = 0; number < 40; number++) begin
        send_word(3, 32'h3300_0000 | number);
      end
      cycles(60);
      @(posedge clk_fabric);
      #200;
      rst_fabric_n = 1'b0;
      repeat (5) @(posedge clk_fabric);
      ok = 1'b1;
      check(!m_axis_tvalid && !s_axis_tready, "!m_axis_tvalid && !s_axis_tready");
      detail = $sformatf("during reset tvalid %0b tready %0b", m_axis_tvalid, s_axis_tready);
      inbound.delete();
      inbound.push_back(beat(KIND_STATUS_REQUEST, 2, STAT_SENT, 32'd0));
      #200;
      rst_fabric_n = 1'b1;
      accepted_first = 0;
      while (!s_axis_tready) begin
        @(posedge clk_fabric);
        if (s_axis_tready && s_axis_tvalid) begin
          accepted_first = 1;
        end
      end
      check(accepted_first == 1, "accepted_first == 1");
      wait_reply(2, STAT_SENT, value);
      check(value == sent_before, "value == sent_before");
      hold_full[link_id(2, 5)] = 1'b0;
      cycles(60);
      check(stream_count[2] == 1 && stream_buffer[2][0] == 32'h2222_F00D, "stream_count[2] == 1 && stream_buffer[2][0] == 32'h2222_F00D");
      ready_random = 1'b0;
      cycles(800);
      for (int tile = 0; tile < 8; tile++) begin
        int last;
        last = -1;
        for (int position = 0; position < tile_out_count[tile]; position++) begin
          if (int'(tile_out[tile][position][15:0]) <= last) begin
            ok = 1'b0;
          end
          last = int'(tile_out[tile][position][15:0]);
        end
        check(tile_out_count[tile] > 50, "tile_out_count[tile] > 50");
      end
      for (int position = 1; position < stream_count[3]; position++) begin
        check(stream_buffer[3][position] > stream_buffer[3][position - 1], "stream_buffer[3][position] > stream_buffer[3][position - 1]");
      end
      check(axi_errors == 0 && bad_beats == 0, "axi_errors == 0 && bad_beats == 0");
      report("fabric_reset_alone", ok, detail);
    end
    clear_logs();

    // cluster reset alone with a beat presented under backpressure
    begin
      logic [63:0] presented;
      int          fabric_edges;
      int          cluster_edges;
      int          accepted_first;
      bit          held;
      write_register(1, REG_DIVIDE, 32'd1);
      load_tile(1, empty);
      ready_hold = 1'b1;
      send(link_id(0, 5), 32'hB000_0001);
      send(link_id(0, 5), 32'hB000_0002);
      cycles(60);
      presented = m_axis_tdata;
      ok = 1'b1;
      check(m_axis_tvalid && presented[31:0] == 32'hB000_0001, "m_axis_tvalid && presented[31:0] == 32'hB000_0001");
      for (int number = 0; number < 20; number++) begin
        send_word(3, 32'h3400_0000 | number);
      end
      @(posedge clk_cluster);
      #300;
      rst_cluster_n = 1'b0;
      fork
        begin
          fabric_edges = 0;
          while (s_axis_tready) begin
            @(posedge clk_fabric);
            #10;
            fabric_edges++;
          end
        end
        begin
          cluster_edges = 0;
          while (u_dut.gateway_rx_full != 8'hFF) begin
            @(posedge clk_cluster);
            #10;
            cluster_edges++;
          end
        end
      join
      cycles(2);
      rst_cluster_n = 1'b1;
      held = 1'b1;
      accepted_first = 0;
      inbound.delete();
      inbound.push_back(beat(KIND_STATUS_REQUEST, 2, STAT_SENT, 32'd0));
      while (!s_axis_tready) begin
        @(posedge clk_fabric);
        held &= m_axis_tvalid && m_axis_tdata == presented;
        if (s_axis_tready && s_axis_tvalid) begin
          accepted_first = 1;
        end
      end
      check(fabric_edges <= 3 && cluster_edges <= 3 && held && accepted_first == 1, "fabric_edges <= 3 && cluster_edges <= 3 && held && accepted_first == 1");
      detail = $sformatf("s_axis_tready low after %0d fabric edges, gateway rx_full after %0d cluster edges", fabric_edges, cluster_edges);
      cycles(100);
      check(m_axis_tvalid && m_axis_tdata == presented, "m_axis_tvalid && m_axis_tdata == presented");
      ready_hold = 1'b0;
      cycles(100);
      wait_reply(2, STAT_SENT, value);
      check(value == 32'd0, "value == 32'd0");
      check(tile_out_count[0] >= 1 && tile_out[0][0] == 32'hB000_0001, "tile_out_count[0] >= 1 && tile_out[0][0] == 32'hB000_0001");
      status(1, STAT_STATE, value);
      check(value == 32'd0, "value == 32'd0");
      send_word(3, 32'h3500_0001);
      drain_inbound();
      cycles(100);
      check(stream_count[3] >= 1 && stream_buffer[3][stream_count[3] - 1] == 32'h3500_0001, "stream_count[3] >= 1 && stream_buffer[3][stream_count[3] - 1] == 32'h3500_0001");
      check(axi_errors == 0, "axi_errors == 0");
      report("cluster_reset_alone", ok, detail);
    end
    clear_logs();

    // pass-through bus, checked on every fabric edge so far
    report("pass_through_latency", pass_errors == 0 && pass_checks > 1000, $sformatf("%0d edges checked, %0d errors", pass_checks, pass_errors));
    pass_check_on = 1'b0;

    // test mode: every tile clock is the root clock
    write_register(1, REG_DIVIDE, 32'd2);
    load_tile(1, empty);
    cycles(20);
    test_mode = 1'b1;
    cycles(4);
    watched_periods.delete();
    cycles(20);
    ok = 1'b1;
    check(watched_periods.size() >= 19, "watched_periods.size() >= 19");
    foreach (watched_periods[position]) begin
      check(watched_periods[position] == CLUSTER_PERIOD, "watched_periods[position] == CLUSTER_PERIOD");
    end
    report("test_mode_undivided", ok);
    test_mode = 1'b0;

    // a LOAD that restarts a load a few words in, at a divided clock and across ratio changes
    begin
      int   ratio_before [7] = '{2, 0, 1, 1, 0, 2, 2};
      int   ratio_after [7] = '{2, 1, 0, 2, 2, 0, 0};
      int   words [7] = '{2, 2, 2, 2, 2, 2, 4};
      bit   halt [7] = '{1, 0, 0, 0, 0, 0, 0};
      int   started;
      int   finished;
      logic [31:0] reply;
      write_register(0, REG_TIMEOUT, 32'd0);
      ok = 1'b1;
      detail = "";
      for (int step = 0; step < 7 && ok; step++) begin
        write_register(1, REG_DIVIDE, ratio_before[step]);
        load_tile(1, empty);
        cycles(20);
        if (halt[step]) begin
          halt_request[1] = 1'b1;
          cycles(40);
          status(1, STAT_STATE, value);
          check(value[2] == 1'b1, "tile 1 halted before the load");
        end
        write_register(1, REG_DIVIDE, ratio_after[step]);
        started = loads_started[1];
        finished = loads_finished[1];

        // back-to-back beats: LOAD, the first words, LOAD again, a whole image, a status request
        write_register(1, REG_LOAD, 32'd0);
        for (int number = 0; number < words[step]; number++) begin
          send_word(1, (number % 2 == 0) ? 32'(number / 2) : (32'h1357_0000 | number));
        end
        write_register(1, REG_LOAD, 32'd0);
        pairs = '{32'h0001_0000, 32'h0000_0011 | (step << 8), 32'h0001_0001, 32'h0000_0022 | (step << 8)};
        foreach (pairs[position]) begin
          send_word(1, pairs[position]);
        end
        send_word(1, 32'hFFFF_FFFF);
        inbound.push_back(beat(KIND_STATUS_REQUEST, 1, STAT_STATE, 32'd0));
        wait_reply(1, STAT_STATE, reply);
        check(reply != 32'hDEAD_DEAD, "status reply behind the restarted image");
        cycles(300);
        check(loads_started[1] - started == 2 && loads_finished[1] - finished == 1 && image_is(1, pairs), "two load starts, one end and the restarted image");
        status(1, STAT_STATE, value);
        check(value[1:0] == 2'b00 && value[5:4] == 2'(ratio_after[step] == 3 ? 2 : ratio_after[step]), "load ended at the new ratio");
        detail = $sformatf("%0d of 7 ratio pairs, last from %0d to %0d with %0d words before the restart: started %0d finished %0d state %h", step + 1, ratio_before[step], ratio_after[step], words[step], loads_started[1] - started, loads_finished[1] - finished, value);
      end
      report("load_restart_divided", ok, detail);
    end
    clear_logs();

    // DIVIDE writes on consecutive cycles while a restart waits out the low time
    begin
      int started;
      int finished;
      logic [31:0] reply;
      write_register(1, REG_DIVIDE, 32'd2);
      load_tile(1, empty);
      cycles(20);
      started = loads_started[1];
      finished = loads_finished[1];
      watched_periods.delete();
      write_register(1, REG_LOAD, 32'd0);
      send_word(1, 32'h0000_0000);
      send_word(1, 32'h2468_0000);
      write_register(1, REG_LOAD, 32'd0);
      write_register(1, REG_DIVIDE, 32'd0);
      write_register(1, REG_DIVIDE, 32'd1);
      write_register(1, REG_DIVIDE, 32'd3);
      write_register(1, REG_DIVIDE, 32'd1);
      pairs = '{32'h0001_0000, 32'h0000_0033, 32'h0001_0001, 32'h0000_0044};
      foreach (pairs[position]) begin
        send_word(1, pairs[position]);
      end
      send_word(1, 32'hFFFF_FFFF);
      inbound.push_back(beat(KIND_STATUS_REQUEST, 1, STAT_STATE, 32'd0));
      wait_reply(1, STAT_STATE, reply);
      cycles(300);
      ok = 1'b1;
      check(reply != 32'hDEAD_DEAD, "status reply behind the restarted image");
      check(loads_started[1] - started == 2 && loads_finished[1] - finished == 1 && image_is(1, pairs), "two load starts, one end and the restarted image");
      status(1, STAT_STATE, value);
      check(value == 32'h0000_0110, "load ended at divide-by-2");
      foreach (watched_periods[position]) begin
        check(watched_periods[position] <= 6 * CLUSTER_PERIOD, $sformatf("tile edges %0t apart", watched_periods[position]));
      end
      report("load_restart_divide_writes", ok, $sformatf("started %0d finished %0d state %h, %0d tile periods watched", loads_started[1] - started, loads_finished[1] - finished, value, watched_periods.size()));
    end
    clear_logs();

    // a LOAD as the first beat after a short cluster reset, with the tile at divide-by-4 before it
    begin
      int finished;
      write_register(1, REG_DIVIDE, 32'd2);
      load_tile(1, empty);
      cycles(20);
      @(posedge clk_cluster);
      #300;
      rst_cluster_n = 1'b0;
      cycles(3);
      rst_cluster_n = 1'b1;
      wait (s_axis_tready);
      finished = loads_finished[1];
      pairs = '{32'h0001_0000, 32'h0000_0055, 32'h0001_0001, 32'h0000_0066};
      load_tile(1, pairs);
      cycles(100);
      ok = 1'b1;
      check(loads_finished[1] - finished == 1 && image_is(1, pairs), "the load after the reset ends with its image");
      status(1, STAT_STATE, value);
      check(value == 32'h0000_0000, "load ended at divide-by-1");
      report("load_after_cluster_reset", ok, $sformatf("state %h", value));
    end
    clear_logs();

`endif

    for (int id = 0; id < LINKS; id++) begin
      if (overflow[id] != 0) begin
        failed++;
        $display("FAIL link model %0d overflowed", id);
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL time limit");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
