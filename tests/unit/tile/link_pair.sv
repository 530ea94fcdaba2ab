`timescale 1ps/1ps

module link_pair #(
  parameter int SEND_PERIOD = 1250,
  parameter int RECEIVE_PERIOD = 1250,
  parameter int DEPTH = 32,
  parameter int F = dspc_pkg::TILE_FIFO_F,
  parameter bit FLOP_STORAGE = 1'b0,
  parameter int WORDS = 3000,
  parameter int SEED = 1
) (
  output logic done,
  output int   errors
);

  localparam int FULL_DELAY = 2400;

  logic send_clk = 1'b0;
  logic receive_clk = 1'b0;

  always #(SEND_PERIOD / 2) send_clk = ~send_clk;

  initial begin
    #(SEED * 97);
    forever #(RECEIVE_PERIOD / 2) receive_clk = ~receive_clk;
  end

  // sender
  logic        send_rst = 1'b1;
  logic        push;
  logic [31:0] push_data;
  logic        push_stall;
  logic [0:0]  full_sync;
  logic [31:0] tx_data;
  logic        tx_valid;
  logic        tx_clk;
  logic        tx_full;

  dspc_link_tx #(
    .DIRECTIONS(1)
  ) u_tx (
    .clk(send_clk),
    .rst(send_rst),
    .test_mode(1'b0),
    .direction_mask(1'b1),
    .push(push),
    .push_data(push_data),
    .push_stall(push_stall),
    .full_sync(full_sync),
    .tx_data(tx_data),
    .tx_valid(tx_valid),
    .tx_clk(tx_clk),
    .tx_full(tx_full)
  );

  // link wires, data behind the forwarded clock
  logic [31:0] link_data;
  logic        link_valid;
  logic        link_clk;
  logic        link_full;

  assign #300 link_data = tx_data;
  assign #300 link_valid = tx_valid;
  assign #100 link_clk = tx_clk;
  assign #FULL_DELAY tx_full = link_full;

  // receiver
  logic        receive_rst = 1'b1;
  logic        direction_enable = 1'b1;
  logic        discard = 1'b0;
  logic        pop;
  logic        ready;
  logic [31:0] head;
  logic [$clog2(DEPTH):0] occupancy;

  dspc_link_rx #(
    .DEPTH(DEPTH),
    .F(F),
    .FLOP_STORAGE(FLOP_STORAGE),
    .DIRECTIONS(1)
  ) u_rx (
    .write_clk(link_clk),
    .write_valid(link_valid),
    .write_data(link_data),
    .clk(receive_clk),
    .rst(receive_rst),
    .test_mode(1'b0),
    .direction_enable(direction_enable),
    .full(link_full),
    .discard(discard),
    .pop(pop),
    .ready(ready),
    .head(head),
    .occupancy(occupancy)
  );

  // traffic
  int unsigned random_state = SEED;
  int          push_percent = 100;
  int          pop_percent = 100;
  logic [31:0] next_send = 0;
  logic [31:0] next_expected = 0;
  int          received = 0;
  int          maximum_stored = 0;
  int          full_mismatches = 0;
  logic        sending = 1'b0;

  function automatic int unsigned next_random();
    random_state = random_state * 1103515245 + 12345;
    return random_state >> 8;
  endfunction

  always @(negedge send_clk) begin
    push <= sending && !push_stall && (int'(next_random() % 100) < push_percent);
  end

  always @(posedge send_clk) begin
    if (push) begin
      next_send <= next_send + 1;
    end
  end

  assign push_data = next_send;

  always @(negedge receive_clk) begin
    pop <= ready && (int'(next_random() % 100) < pop_percent);
  end

  always @(posedge receive_clk) begin
    if (pop) begin
      if (head !== next_expected) begin
        if (errors < 10) begin
          $display("link %0d:%0d: expected %0d, popped %0d", SEND_PERIOD, RECEIVE_PERIOD, next_expected, head);
        end
        errors <= errors + 1;
      end
      next_expected <= head + 1;
      received <= received + 1;
    end
  end

  // stored words never exceed the depth
  localparam int POINTER_WIDTH = $clog2(DEPTH) + 1;

  logic [POINTER_WIDTH-1:0] stored_words;
  int                       stored;

  assign stored_words = u_rx.write_pointer - u_rx.read_pointer;
  assign stored = int'(stored_words);

  always @(posedge link_clk) begin
    #1;
    if (stored > maximum_stored) begin
      maximum_stored = stored;
    end
    if (stored > DEPTH) begin
      $display("link %0d:%0d: overflow, %0d words stored", SEND_PERIOD, RECEIVE_PERIOD, stored);
      errors = errors + 1;
    end
  end

  // full against the occupancy one receiver cycle earlier
  logic expected_full;
  logic checked;

  always @(negedge receive_clk) begin
    if (checked && expected_full !== link_full) begin
      full_mismatches = full_mismatches + 1;
      $display("link %0d:%0d: full %b at %0t, expected %b", SEND_PERIOD, RECEIVE_PERIOD, link_full, $time, expected_full);
    end
    expected_full = int'(u_rx.used) >= DEPTH - F;
    checked = !receive_rst && !u_rx.write_hold_delayed && direction_enable;
  end

  task automatic receive_cycles(input int count);
    repeat (count) @(posedge receive_clk);
  endtask

  task automatic wait_received(input int count);
    int limit;
    limit = 0;
    while (received < count && limit < 200000) begin
      @(posedge receive_clk);
      limit++;
    end
  endtask

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      $display("link %0d:%0d: %s", SEND_PERIOD, RECEIVE_PERIOD, message);
      errors = errors + 1;
    end
  endtask

  // holdoff after a receiver reset, full cycles counted on the receiver clock
  task automatic check_holdoff();
    int full_cycles;
    full_cycles = 0;
    @(negedge receive_clk);
    receive_rst = 1'b0;
    while (link_full && full_cycles < 100) begin
      @(negedge receive_clk);
      full_cycles++;
    end
    check(full_cycles == dspc_pkg::WRITE_HOLDOFF_CYCLES + 2,
          $sformatf("full stayed %0d cycles after reset", full_cycles));
  endtask

  int forwarded_in_reset = 0;

  always @(posedge link_clk) begin
    if (u_rx.write_hold) begin
      forwarded_in_reset++;
    end
  end

  initial begin
    errors = 0;
    done = 1'b0;
    repeat (4) @(posedge send_clk);
    send_rst = 1'b0;
    receive_cycles(3);
    check_holdoff();

    // random rates
    sending = 1'b1;
    push_percent = 70;
    pop_percent = 60;
    wait_received(WORDS / 3);

    // full rate both ways
    push_percent = 100;
    pop_percent = 100;
    wait_received(2 * WORDS / 3);

    // fill to full with the reader stopped, then drain
    pop_percent = 0;
    receive_cycles(400);
    check(link_full, "not full with the reader stopped");
    check(stored <= DEPTH, "overflow while stopped");
    $display("link %0d:%0d depth %0d F %0d: stopped at %0d stored, %0d visible",
             SEND_PERIOD, RECEIVE_PERIOD, DEPTH, F, stored, occupancy);
    pop_percent = 100;
    wait_received(WORDS);

    // discard with the sender stopped
    pop_percent = 0;
    receive_cycles(100);
    sending = 1'b0;
    receive_cycles(40);
    @(negedge receive_clk);
    discard = 1'b1;
    @(negedge receive_clk);
    discard = 1'b0;
    check(occupancy == 0 && !ready, "words left after discard");
    next_expected = next_send;
    pop_percent = 100;
    sending = 1'b1;
    wait_received(WORDS + 200);

    // close, reset and hold off with the sender running
    @(posedge receive_clk);
    #10;
    direction_enable = 1'b0;
    receive_cycles(dspc_pkg::CLOSE_CYCLES);
    @(negedge receive_clk);
    receive_rst = 1'b1;
    receive_cycles(4);
    next_expected = next_send;
    forwarded_in_reset = 0;
    direction_enable = 1'b1;
    check_holdoff();
    wait_received(WORDS + 400);
    check(forwarded_in_reset == 0, $sformatf("%0d forwarded edges while the write side was held", forwarded_in_reset));
    check(full_mismatches == 0, $sformatf("full differed from the occupancy rule %0d times", full_mismatches));
    check(received >= WORDS + 400, $sformatf("only %0d words received", received));
    $display("link %0d:%0d depth %0d: %0d words, at most %0d stored, %0d errors",
             SEND_PERIOD, RECEIVE_PERIOD, DEPTH, received, maximum_stored, errors);
    done = 1'b1;
  end

endmodule
