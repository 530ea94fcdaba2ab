module core_tb;

  parameter int MUL_WIDTH = 32;

  localparam int TIMEOUT_CYCLES = 100000;
  localparam int QUIET_CYCLES = 30;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        started = 1'b0;
  logic        imem_enable;
  logic [7:0]  imem_row;
  logic [63:0] imem_data;
  logic        dmem_enable;
  logic        dmem_write;
  logic [11:0] dmem_address;
  logic [31:0] dmem_write_data;
  logic [31:0] dmem_read_data;
  logic [1:0]  net_ready;
  logic [31:0] net1_head;
  logic [31:0] net2_head;
  logic [1:0]  net_pop;
  logic [1:0]  net_push;
  logic [31:0] net_push_data;
  logic [1:0]  net_push_stall;
  logic        halted;

  always #5 clk = !clk;

  dspc_core #(
    .MUL_WIDTH(MUL_WIDTH)
  ) u_core (
    .clk(clk),
    .rst(rst),
    .test_mode(1'b0),
    .imem_enable(imem_enable),
    .imem_row(imem_row),
    .imem_data(imem_data),
    .dmem_enable(dmem_enable),
    .dmem_write(dmem_write),
    .dmem_address(dmem_address),
    .dmem_write_data(dmem_write_data),
    .dmem_read_data(dmem_read_data),
    .net_ready(net_ready),
    .net1_head(net1_head),
    .net2_head(net2_head),
    .net_pop(net_pop),
    .net_push(net_push),
    .net_push_data(net_push_data),
    .net_push_stall(net_push_stall),
    .halted(halted)
  );

  // case files
  string       directory;
  int          ready_percent = 100;
  int          stall_percent = 0;
  int          seed = 1;
  int          reset_at = -1;
  int          cycle_limit = 0;
  logic [31:0] program_words [512];
  logic [31:0] data_words [512];
  logic [31:0] net1_words [256];
  logic [31:0] net2_words [256];
  logic [31:0] expected_net1 [512];
  logic [31:0] expected_net2 [512];
  logic [31:0] expected_registers [32];
  logic [31:0] expected_memory [512];
  logic [31:0] counts [6];
  int          errors = 0;

  initial begin
    if (!$value$plusargs("case=%s", directory)) begin
      $fatal(1, "no +case given");
    end
    void'($value$plusargs("ready=%d", ready_percent));
    void'($value$plusargs("stall=%d", stall_percent));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("reset_at=%d", reset_at));
    void'($value$plusargs("cycle_limit=%d", cycle_limit));
    $readmemh({directory, "/program.hex"}, program_words);
    $readmemh({directory, "/memory.hex"}, data_words);
    $readmemh({directory, "/net1.hex"}, net1_words);
    $readmemh({directory, "/net2.hex"}, net2_words);
    $readmemh({directory, "/expect_net1.hex"}, expected_net1);
    $readmemh({directory, "/expect_net2.hex"}, expected_net2);
    $readmemh({directory, "/expect_registers.hex"}, expected_registers);
    $readmemh({directory, "/expect_memory.hex"}, expected_memory);
    $readmemh({directory, "/counts.hex"}, counts);
  end

  // xorshift stimulus so every run repeats
  logic [63:0] random_state;

  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[31:0];
  endfunction

  function automatic logic chance(int percent);
    return (next_random() % 100) < percent;
  endfunction

  // instruction memory, garbage when not read
  always @(posedge clk) begin
    if (imem_enable) begin
      imem_data <= {program_words[{imem_row, 1'b1}], program_words[{imem_row, 1'b0}]};
    end else begin
      imem_data <= {next_random(), next_random()};
    end
  end

  // data memory and an empty status block
  always @(posedge clk) begin
    if (dmem_enable && dmem_write) begin
      if (!dmem_address[11]) begin
        data_words[dmem_address[10:2]] <= dmem_write_data;
      end
      dmem_read_data <= next_random();
    end else if (dmem_enable) begin
      dmem_read_data <= dmem_address[11] ? 32'b0 : data_words[dmem_address[10:2]];
    end else begin
      dmem_read_data <= next_random();
    end
  end

  // input ports
  int   input_index [2];
  logic head_valid [2];

  assign net_ready = {head_valid[1], head_valid[0]};
  assign net1_head = head_valid[0] ? net1_words[input_index[0]] : 32'hDEAD0001;
  assign net2_head = head_valid[1] ? net2_words[input_index[1]] : 32'hDEAD0002;

  always @(posedge clk) begin
    if (!started) begin
      for (int port = 0; port < 2; port++) begin
        input_index[port] <= 0;
        head_valid[port] <= 1'b0;
      end
    end else begin
      for (int port = 0; port < 2; port++) begin
        int next_index;
        next_index = input_index[port] + int'(net_pop[port]);
        if (net_pop[port] && !head_valid[port]) begin
          $display("ERROR: pop of network %0d with no head word", port + 1);
          errors++;
        end
        input_index[port] <= next_index;
        if (net_pop[port] || !head_valid[port]) begin
          head_valid[port] <= next_index < int'(counts[port]) && chance(ready_percent);
        end
      end
    end
  end

  // output ports
  int output_count [2];

  always @(posedge clk) begin
    if (!started) begin
      net_push_stall <= 2'b0;
      output_count[0] <= 0;
      output_count[1] <= 0;
    end else begin
      for (int port = 0; port < 2; port++) begin
        if (net_push[port]) begin
          logic [31:0] expected;
          expected = port == 0 ? expected_net1[output_count[port]] : expected_net2[output_count[port]];
          if (net_push_stall[port]) begin
            $display("ERROR: push on network %0d while stalled", port + 1);
            errors++;
          end
          if (output_count[port] >= int'(counts[4 + port])) begin
            $display("ERROR: extra push on network %0d: %08x", port + 1, net_push_data);
            errors++;
          end else if (net_push_data !== expected) begin
            $display("ERROR: push %0d on network %0d is %08x, expected %08x", output_count[port], port + 1,
                     net_push_data, expected);
            errors++;
          end
          output_count[port] <= output_count[port] + 1;
        end
        net_push_stall[port] <= chance(stall_percent);
      end
    end
  end

  // activity after the halt or in reset, unknown controls (an X reduces to X)
  int quiet_violations = 0;
  int reset_violations = 0;
  int unknown_violations = 0;

  always @(posedge clk) begin
    if (started && ((^{imem_enable, dmem_enable, net_pop, net_push, halted}) === 1'bx
        || (imem_enable && (^imem_row) === 1'bx)
        || (dmem_enable && (^{dmem_write, dmem_address}) === 1'bx)
        || (dmem_enable && dmem_write && (^dmem_write_data) === 1'bx)
        || (net_push != 2'b0 && (^net_push_data) === 1'bx))) begin
      unknown_violations++;
    end
    if (!rst && halted && (imem_enable || dmem_enable || net_pop != 2'b0 || net_push != 2'b0)) begin
      quiet_violations++;
    end
    if (started && rst && (imem_enable || dmem_enable || net_pop != 2'b0 || net_push != 2'b0 || halted)) begin
      reset_violations++;
    end
  end

  int cycles;

  initial begin
    random_state = 64'h9E3779B97F4A7C15 ^ 64'(seed);
    rst = 1'b1;
    repeat (5) @(posedge clk);
    #1 rst = 1'b0;
    started = 1'b1;

    // a reset in mid-program restarts it at address 0
    cycles = 0;
    while (!halted && cycles < TIMEOUT_CYCLES) begin
      @(posedge clk);
      cycles++;
      if (cycles == reset_at) begin
        #1 rst = 1'b1;
        repeat (3) @(posedge clk);
        #1 rst = 1'b0;
      end
    end
    if (!halted) begin
      $display("ERROR: no halt after %0d cycles", cycles);
      errors++;
    end
    if (cycle_limit > 0 && cycles > cycle_limit) begin
      $display("ERROR: halted after %0d cycles, limit %0d", cycles, cycle_limit);
      errors++;
    end
    repeat (QUIET_CYCLES) @(posedge clk);

    if (unknown_violations != 0) begin
      $display("ERROR: %0d cycles with an unknown control output", unknown_violations);
      errors++;
    end
    if (reset_violations != 0) begin
      $display("ERROR: %0d cycles of activity or halted in reset", reset_violations);
      errors++;
    end
    if (quiet_violations != 0) begin
      $display("ERROR: %0d cycles of fetch, memory or network activity after the halt", quiet_violations);
      errors++;
    end
    for (int port = 0; port < 2; port++) begin
      if (output_count[port] != int'(counts[4 + port])) begin
        $display("ERROR: network %0d pushed %0d words, expected %0d", port + 1, output_count[port], counts[4 + port]);
        errors++;
      end
      if (input_index[port] != int'(counts[2 + port])) begin
        $display("ERROR: network %0d popped %0d words, expected %0d", port + 1, input_index[port], counts[2 + port]);
        errors++;
      end
    end
    for (int index = 1; index < 30; index++) begin
      if (u_core.u_regfile.values[index] !== expected_registers[index]) begin
        $display("ERROR: x%0d is %08x, expected %08x", index, u_core.u_regfile.values[index], expected_registers[index]);
        errors++;
      end
    end
    for (int index = 0; index < 512; index++) begin
      if (data_words[index] !== expected_memory[index]) begin
        $display("ERROR: memory word %03x is %08x, expected %08x", 4 * index, data_words[index], expected_memory[index]);
        errors++;
      end
    end

    if (errors == 0) begin
      $display("PASS %s ready=%0d stall=%0d seed=%0d cycles=%0d", directory, ready_percent, stall_percent, seed, cycles);
    end else begin
      $display("FAIL %s ready=%0d stall=%0d seed=%0d errors=%0d", directory, ready_percent, stall_percent, seed, errors);
    end
    $finish;
  end

endmodule
