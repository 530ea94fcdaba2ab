`timescale 1ps/1ps

`define NEIGHBOUR(network, side) g_network[network].g_side[side].u_neighbour

module tb_tile;

  localparam int NORTH = 0;
  localparam int SOUTH = 1;
  localparam int SPINE = 2;
  localparam int OUTER = 3;

  // instructions
  localparam logic [31:0] ADD_X31_X30 = 32'h000F0FB3;
  localparam logic [31:0] ADD_X31_X31 = 32'h000F8FB3;
  localparam logic [31:0] JUMP_BACK = 32'hFFDFF06F;
  localparam logic [31:0] LI_X1_64 = 32'h04000093;
  localparam logic [31:0] DECREMENT_X1 = 32'hFFF08093;
  localparam logic [31:0] BRANCH_BACK = 32'hFE009EE3;
  localparam logic [31:0] LW_X31_800 = 32'h80002F83;
  localparam logic [31:0] LW_X31_804 = 32'h80402F83;
  localparam logic [31:0] LW_X31_808 = 32'h80802F83;
  localparam logic [31:0] LW_X31_80C = 32'h80C02F83;
  localparam logic [31:0] LW_X31_810 = 32'h81002F83;
  localparam logic [31:0] EBREAK = 32'h00100073;
  localparam logic [31:0] NOP = 32'h00000013;
  localparam logic [31:0] MARKER = 32'hCAFEF00D;

  // clocks, periods change between phases
  int   tile_period = 1250;
  int   side_period = 1250;
  logic clk = 1'b0;
  logic side_clk = 1'b0;

  always begin
    #(tile_period / 2);
    clk = ~clk;
  end

  initial begin
    #333;
    forever begin
      #(side_period / 2);
      side_clk = ~side_clk;
    end
  end

  // tile
  logic rst_n = 1'b0;
  logic load = 1'b0;
  logic loading;
  logic halted;
  logic side_rst = 1'b1;

  logic [31:0] to_tile_data [2][4];
  logic        to_tile_valid [2][4];
  logic        to_tile_clk [2][4];
  logic        to_tile_full [2][4];
  logic [31:0] from_tile_data [2][4];
  logic        from_tile_valid [2][4];
  logic        from_tile_clk [2][4];
  logic        from_tile_full [2][4];

  dspc_tile u_tile (
    .clk(clk),
    .rst_n(rst_n),
    .load(load),
    .loading(loading),
    .halted(halted),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(2'b00),
    .scan_out(),
    .north_net1_rx_data(to_tile_data[0][0]),
    .north_net1_rx_valid(to_tile_valid[0][0]),
    .north_net1_rx_clk(to_tile_clk[0][0]),
    .north_net1_rx_full(to_tile_full[0][0]),
    .north_net1_tx_data(from_tile_data[0][0]),
    .north_net1_tx_valid(from_tile_valid[0][0]),
    .north_net1_tx_clk(from_tile_clk[0][0]),
    .north_net1_tx_full(from_tile_full[0][0]),
    .south_net1_rx_data(to_tile_data[0][1]),
    .south_net1_rx_valid(to_tile_valid[0][1]),
    .south_net1_rx_clk(to_tile_clk[0][1]),
    .south_net1_rx_full(to_tile_full[0][1]),
    .south_net1_tx_data(from_tile_data[0][1]),
    .south_net1_tx_valid(from_tile_valid[0][1]),
    .south_net1_tx_clk(from_tile_clk[0][1]),
    .south_net1_tx_full(from_tile_full[0][1]),
    .spine_net1_rx_data(to_tile_data[0][2]),
    .spine_net1_rx_valid(to_tile_valid[0][2]),
    .spine_net1_rx_clk(to_tile_clk[0][2]),
    .spine_net1_rx_full(to_tile_full[0][2]),
    .spine_net1_tx_data(from_tile_data[0][2]),
    .spine_net1_tx_valid(from_tile_valid[0][2]),
    .spine_net1_tx_clk(from_tile_clk[0][2]),
    .spine_net1_tx_full(from_tile_full[0][2]),
    .outer_net1_rx_data(to_tile_data[0][3]),
    .outer_net1_rx_valid(to_tile_valid[0][3]),
    .outer_net1_rx_clk(to_tile_clk[0][3]),
    .outer_net1_rx_full(to_tile_full[0][3]),
    .outer_net1_tx_data(from_tile_data[0][3]),
    .outer_net1_tx_valid(from_tile_valid[0][3]),
    .outer_net1_tx_clk(from_tile_clk[0][3]),
    .outer_net1_tx_full(from_tile_full[0][3]),
    .north_net2_rx_data(to_tile_data[1][0]),
    .north_net2_rx_valid(to_tile_valid[1][0]),
    .north_net2_rx_clk(to_tile_clk[1][0]),
    .north_net2_rx_full(to_tile_full[1][0]),
    .north_net2_tx_data(from_tile_data[1][0]),
    .north_net2_tx_valid(from_tile_valid[1][0]),
    .north_net2_tx_clk(from_tile_clk[1][0]),
    .north_net2_tx_full(from_tile_full[1][0]),
    .south_net2_rx_data(to_tile_data[1][1]),
    .south_net2_rx_valid(to_tile_valid[1][1]),
    .south_net2_rx_clk(to_tile_clk[1][1]),
    .south_net2_rx_full(to_tile_full[1][1]),
    .south_net2_tx_data(from_tile_data[1][1]),
    .south_net2_tx_valid(from_tile_valid[1][1]),
    .south_net2_tx_clk(from_tile_clk[1][1]),
    .south_net2_tx_full(from_tile_full[1][1]),
    .spine_net2_rx_data(to_tile_data[1][2]),
    .spine_net2_rx_valid(to_tile_valid[1][2]),
    .spine_net2_rx_clk(to_tile_clk[1][2]),
    .spine_net2_rx_full(to_tile_full[1][2]),
    .spine_net2_tx_data(from_tile_data[1][2]),
    .spine_net2_tx_valid(from_tile_valid[1][2]),
    .spine_net2_tx_clk(from_tile_clk[1][2]),
    .spine_net2_tx_full(from_tile_full[1][2]),
    .outer_net2_rx_data(to_tile_data[1][3]),
    .outer_net2_rx_valid(to_tile_valid[1][3]),
    .outer_net2_rx_clk(to_tile_clk[1][3]),
    .outer_net2_rx_full(to_tile_full[1][3]),
    .outer_net2_tx_data(from_tile_data[1][3]),
    .outer_net2_tx_valid(from_tile_valid[1][3]),
    .outer_net2_tx_clk(from_tile_clk[1][3]),
    .outer_net2_tx_full(from_tile_full[1][3])
  );

  // behavioural neighbours on every link
  for (genvar network = 0; network < 2; network++) begin : g_network
    for (genvar side = 0; side < 4; side++) begin : g_side
      link_neighbour #(
        .SEED(network * 4 + side + 1)
      ) u_neighbour (
        .clk(side_clk),
        .rst(side_rst),
        .tx_data(to_tile_data[network][side]),
        .tx_valid(to_tile_valid[network][side]),
        .tx_clk(to_tile_clk[network][side]),
        .tx_full(to_tile_full[network][side]),
        .rx_data(from_tile_data[network][side]),
        .rx_valid(from_tile_valid[network][side]),
        .rx_clk(from_tile_clk[network][side]),
        .rx_full(from_tile_full[network][side])
      );
    end
  end

  // checks
  int errors = 0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      $display("tile %0t: %s", $time, message);
      errors++;
    end
  endtask

  // every unselected direction shows full, and a select changes only after
  // 20 cycles of full on every direction
  logic       monitor_enable = 1'b0;
  logic [1:0] previous_select [2];
  int         full_run [2];
  int         quiet_changes = 0;

  always @(negedge clk) begin
    for (int network = 0; network < 2; network++) begin
      logic [1:0] select;
      logic       all_full;
      select = network == 0 ? u_tile.g_network[0].u_switch.select : u_tile.g_network[1].u_switch.select;
      all_full = 1'b1;
      for (int side = 0; side < 4; side++) begin
        all_full &= to_tile_full[network][side];
        if (monitor_enable && side != int'(select) && !to_tile_full[network][side]) begin
          check(1'b0, $sformatf("net%0d side %0d unselected but not full", network + 1, side));
        end
      end
      if (monitor_enable && select != previous_select[network]) begin
        check(full_run[network] >= dspc_pkg::SELECT_QUIET_CYCLES,
              $sformatf("net%0d select changed after %0d full cycles", network + 1, full_run[network]));
        quiet_changes++;
      end
      full_run[network] = all_full ? full_run[network] + 1 : 0;
      previous_select[network] = select;
    end
  end

  // input FIFOs never hold more than 32 words, and no word arrives while a write side is held
  int maximum_stored [2] = '{0, 0};

  for (genvar network = 0; network < 2; network++) begin : g_fifo_monitor
    logic [5:0] stored;

    assign stored = u_tile.g_network[network].u_rx.write_pointer - u_tile.g_network[network].u_rx.read_pointer;

    // forwarded clocks leave an unknown state at power-up, so the check starts after the first reset
    always @(posedge u_tile.g_network[network].write_clk) begin
      #1;
      if (monitor_enable) begin
        if (int'(stored) > maximum_stored[network]) begin
          maximum_stored[network] = int'(stored);
        end
        check(int'(stored) <= 32, $sformatf("net%0d FIFO overflow, %0d words", network + 1, stored));
        check(!u_tile.g_network[network].u_rx.write_hold, $sformatf("net%0d word while the write side is held", network + 1));
      end
    end
  end

  // gateway model, with the load handshake on the tile clock and the image on the spine link of network 2
  task automatic raise_load();
    @(negedge clk);
    load = 1'b1;
    while (loading) @(negedge clk);
    while (!loading) @(negedge clk);
    load = 1'b0;
  endtask

  task automatic send_image(input logic [31:0] image [$]);
    foreach (image[index]) begin
      `NEIGHBOUR(1, SPINE).send_queue.push_back(image[index]);
    end
  endtask

  task automatic wait_load_end();
    int limit;
    limit = 0;
    while ((loading || u_tile.core_hold) && limit < 10000) begin
      @(negedge clk);
      limit++;
    end
    check(!loading && !u_tile.core_hold, "load did not end");
  endtask

  task automatic wait_sent(input int network, input int side);
    int limit;
    limit = 0;
    while (limit < 200000) begin
      if (network == 0 && side == NORTH && `NEIGHBOUR(0, NORTH).send_queue.size() == 0) break;
      if (network == 1 && side == SPINE && `NEIGHBOUR(1, SPINE).send_queue.size() == 0) break;
      @(negedge side_clk);
      limit++;
    end
  endtask

  task automatic wait_received(input int count);
    int limit;
    limit = 0;
    while (`NEIGHBOUR(1, OUTER).received.size() < count && limit < 400000) begin
      @(negedge side_clk);
      limit++;
    end
    check(`NEIGHBOUR(1, OUTER).received.size() >= count,
          $sformatf("outer net2 received %0d of %0d words", `NEIGHBOUR(1, OUTER).received.size(), count));
  endtask

  // forwarding kernel from north net1 to outer net2
  logic [31:0] next_word = 32'h1000_0000;

  task automatic stream(input int count, input string label);
    logic [31:0] first;
    int          mismatches;
    first = next_word;
    `NEIGHBOUR(1, OUTER).received.delete();
    for (int index = 0; index < count; index++) begin
      `NEIGHBOUR(0, NORTH).send_queue.push_back(next_word);
      next_word++;
    end
    wait_received(count);
    repeat (50) @(negedge side_clk);
    mismatches = 0;
    for (int index = 0; index < `NEIGHBOUR(1, OUTER).received.size(); index++) begin
      if (`NEIGHBOUR(1, OUTER).received[index] !== first + index) begin
        mismatches++;
      end
    end
    check(mismatches == 0 && `NEIGHBOUR(1, OUTER).received.size() == count,
          $sformatf("%s: %0d words out of order, %0d received of %0d", label, mismatches,
                    `NEIGHBOUR(1, OUTER).received.size(), count));
    $display("tile: %s, %0d words forwarded in order, at most %0d stored in net1", label, count, maximum_stored[0]);
  endtask

  function automatic logic [63:0] imem_row(input int row);
    return u_tile.u_instruction_memory.u_memory.u_macro.memory[row];
  endfunction

  initial begin
    logic [31:0] image [$];
    logic [31:0] status [$];
    int          cycles;
    int          close_cycles;
    int          reset_cycles;

    // power-up
    repeat (4) @(posedge side_clk);
    side_rst = 1'b0;
    repeat (64) @(posedge clk);
    #(tile_period / 4);
    rst_n = 1'b1;
    cycles = 0;
    while (u_tile.rst) begin
      @(negedge clk);
      cycles++;
    end
    cycles = 0;
    while (to_tile_full[1][SPINE] && cycles < 100) begin
      @(negedge clk);
      cycles++;
    end
    check(cycles == dspc_pkg::WRITE_HOLDOFF_CYCLES + 2, $sformatf("spine full fell %0d cycles after reset", cycles));
    check(!loading && !halted && u_tile.core_hold, "tile not idle after reset");
    previous_select[0] = u_tile.g_network[0].u_switch.select;
    previous_select[1] = u_tile.g_network[1].u_switch.select;
    monitor_enable = 1'b1;

    // stale words in network 2 ahead of the first load
    `NEIGHBOUR(1, SPINE).send_queue.push_back(32'h0001_0000);
    `NEIGHBOUR(1, SPINE).send_queue.push_back(32'h0000_00FF);
    `NEIGHBOUR(1, SPINE).send_queue.push_back(32'h0000_0003);
    wait_sent(1, SPINE);
    repeat (20) @(negedge clk);
    check(u_tile.g_network[1].u_rx.occupancy == 3, "stale words not in the network 2 FIFO");

    // first load with the forwarding kernel, row 0 high half first and an ignored pair
    cycles = 0;
    fork
      raise_load();
      begin
        @(posedge load);
        while (!loading) begin
          @(negedge clk);
          cycles++;
        end
      end
    join
    $display("tile: loading rose %0d cycles after load", cycles);
    check(cycles >= dspc_pkg::SELECT_QUIET_CYCLES + 4, "loading rose before the quiet period and settling");
    check(u_tile.g_network[1].u_rx.occupancy == 0, "stale words survived the load entry");
    image = '{32'h1, JUMP_BACK, 32'h0000_2000, 32'hDEAD_BEEF, 32'h0, ADD_X31_X30, 32'hB, MARKER,
              dspc_pkg::LOAD_SWITCH_NET1, 32'h0000_0000, dspc_pkg::LOAD_SWITCH_NET2, 32'h0000_0083,
              dspc_pkg::LOAD_END};
    send_image(image);
    wait_load_end();
    check(imem_row(0) == {JUMP_BACK, ADD_X31_X30}, $sformatf("row 0 holds %h", imem_row(0)));
    check(imem_row(5)[63:32] == MARKER, $sformatf("row 5 holds %h", imem_row(5)));
    check(u_tile.g_network[0].u_switch.mask == 4'b0000 && u_tile.g_network[1].u_switch.mask == 4'b1000,
          "masks not applied");
    repeat (40) @(negedge clk);
    check(u_tile.g_network[0].u_switch.select == 2'(NORTH), "net1 select not north after the load");
    check(u_tile.g_network[1].u_switch.select == 2'(OUTER), "net2 select not outer after the load");

    // streams at three clock ratios
    stream(2000, "tile and neighbours at 1:1");
    side_period = 5000;
    repeat (20) @(negedge side_clk);
    stream(600, "neighbours at divide-by-4, tile at divide-by-1");
    side_period = 1250;
    tile_period = 5000;
    repeat (20) @(negedge clk);
    stream(600, "neighbours at divide-by-1, tile at divide-by-4");

    // outer sink stopped until net1 is full
    `NEIGHBOUR(1, OUTER).pop_percent = 0;
    tile_period = 1250;
    side_period = 1250;
    for (int index = 0; index < 200; index++) begin
      `NEIGHBOUR(0, NORTH).send_queue.push_back(next_word + index);
    end
    repeat (400) @(negedge clk);
    check(to_tile_full[0][NORTH], "net1 north not full with the kernel stalled");
    check(u_tile.g_network[0].u_rx.occupancy >= 32 - dspc_pkg::TILE_FIFO_F, "net1 full below the level");
    $display("tile: stalled with %0d words in net1, %0d in the outer neighbour",
             u_tile.g_network[0].u_rx.occupancy, `NEIGHBOUR(1, OUTER).u_rx.occupancy);
    `NEIGHBOUR(1, OUTER).received.delete();
    `NEIGHBOUR(1, OUTER).pop_percent = 100;
    wait_received(200);
    for (int index = 0; index < 200; index++) begin
      check(`NEIGHBOUR(1, OUTER).received[index] === next_word + index, "word lost or reordered after the stall");
    end
    next_word += 200;
    $display("tile: 200 words delivered after the stall, at most %0d stored in net1", maximum_stored[0]);

    // second load restarted after a partial image, three words waiting in net1
    raise_load();
    `NEIGHBOUR(0, NORTH).send_queue.push_back(32'h11);
    `NEIGHBOUR(0, NORTH).send_queue.push_back(32'h22);
    `NEIGHBOUR(0, NORTH).send_queue.push_back(32'h33);
    image = '{32'hA, 32'h1111_1111, 32'h3};
    send_image(image);
    wait_sent(1, SPINE);
    repeat (30) @(negedge clk);
    raise_load();
    image = '{32'h0, LI_X1_64, 32'h1, DECREMENT_X1, 32'h2, BRANCH_BACK, 32'h3, LW_X31_800, 32'h4, LW_X31_804,
              32'h5, LW_X31_808, 32'h6, LW_X31_80C, 32'h7, LW_X31_810, 32'h8, ADD_X31_X31, 32'h9, ADD_X31_X31,
              32'hA, EBREAK, dspc_pkg::LOAD_SWITCH_NET2, 32'h0000_0082, dspc_pkg::LOAD_END,
              32'h5555_0001, 32'h5555_0002};
    `NEIGHBOUR(1, OUTER).received.delete();
    `NEIGHBOUR(1, NORTH).receive_enable = 1'b0;
    send_image(image);
    wait_load_end();
    check(imem_row(5) == {MARKER, EBREAK}, $sformatf("row 5 holds %h, partner not kept", imem_row(5)));
    wait_received(7);
    status = `NEIGHBOUR(1, OUTER).received;
    $display("tile: status words %h %h %h %h %h, stream words %h %h", status[0], status[1], status[2], status[3],
             status[4], status[5], status[6]);
    check(status[0] == 32'd3, "net1 occupancy");
    check(status[1] == 32'd2, "net2 occupancy");
    check(status[2] == 32'h0000_0010, "synchronized full of the outputs");
    check(status[3] > 32'd190 && status[3] < 32'd400, "cycle counter");
    check(status[4] == 32'd0, "read above the status registers");
    check(status[5] == 32'h5555_0001 && status[6] == 32'h5555_0002, "words after the end address");
    repeat (10) @(negedge clk);
    check(halted, "not halted after EBREAK");

    // reset in mid-traffic, a 2-cycle pulse is stretched
    for (int index = 0; index < 100; index++) begin
      `NEIGHBOUR(0, NORTH).send_queue.push_back(index);
      `NEIGHBOUR(0, SOUTH).send_queue.push_back(index);
    end
    repeat (10) @(negedge clk);
    #(tile_period / 4);
    rst_n = 1'b0;
    close_cycles = 0;
    reset_cycles = 0;
    for (int cycle = 1; cycle < 60; cycle++) begin
      logic all_full;
      @(posedge clk);
      #1;
      if (cycle == 2) begin
        rst_n = 1'b1;
      end
      all_full = 1'b1;
      for (int network = 0; network < 2; network++) begin
        for (int side = 0; side < 4; side++) begin
          all_full &= to_tile_full[network][side];
        end
      end
      if (close_cycles == 0 && all_full) begin
        close_cycles = cycle;
      end
      if (close_cycles != 0 && !all_full) begin
        check(1'b0, "a link opened during the reset sequence");
      end
      if (reset_cycles == 0 && u_tile.rst) begin
        reset_cycles = cycle;
      end
      if (reset_cycles != 0 && !u_tile.rst) begin
        break;
      end
    end
    $display("tile: links closed %0d cycles after rst_n fell, reset %0d cycles later", close_cycles,
             reset_cycles - close_cycles);
    check(close_cycles > 0 && close_cycles <= 3, "links not closed within 3 cycles");
    check(reset_cycles - close_cycles == dspc_pkg::CLOSE_CYCLES, "reset not 20 cycles after closing");
    @(negedge clk);
    cycles = 0;
    while (to_tile_full[0][SPINE] && cycles < 100) begin
      @(negedge clk);
      cycles++;
    end
    check(cycles == dspc_pkg::WRITE_HOLDOFF_CYCLES + 2, $sformatf("spine full fell %0d cycles after reset", cycles));
    check(!halted && !loading && u_tile.core_hold, "tile not idle after reset");
    check(u_tile.g_network[0].u_rx.occupancy == 0, "words kept through reset");
    check(quiet_changes >= 3, $sformatf("only %0d select changes seen", quiet_changes));

    if (errors != 0) begin
      $display("FAIL tb_tile: %0d errors", errors);
      $fatal(1);
    end
    $display("PASS tb_tile");
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL tb_tile: timeout");
    $fatal(1);
  end

endmodule
