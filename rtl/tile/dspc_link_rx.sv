module dspc_link_rx #(
  parameter int DEPTH = 32,
  parameter int F = 18,
  parameter bit FLOP_STORAGE = 1'b0,
  parameter int DIRECTIONS = 1
) (
  input  logic                       write_clk,
  input  logic                       write_valid,
  input  logic [31:0]                write_data,

  input  logic                       clk,
  input  logic                       rst,
  input  logic                       test_mode,
  input  logic [DIRECTIONS-1:0]      direction_enable,
  output logic [DIRECTIONS-1:0]      full,
  input  logic                       discard,
  input  logic                       pop,
  output logic                       ready,
  output logic [31:0]                head,
  output logic [$clog2(DEPTH):0]     occupancy
);

  localparam int ADDRESS_WIDTH = $clog2(DEPTH);
  localparam int POINTER_WIDTH = ADDRESS_WIDTH + 1;
  localparam int HOLDOFF = dspc_pkg::WRITE_HOLDOFF_CYCLES;
  localparam int HOLDOFF_WIDTH = $clog2(HOLDOFF);
  localparam logic [POINTER_WIDTH-1:0] FULL_LEVEL = POINTER_WIDTH'(DEPTH - F);

  // write clock, clk in scan test
  logic write_clock;

  dspc_clock_mux u_write_clock_mux (
    .clk_0(write_clk),
    .clk_1(clk),
    .select(test_mode),
    .clk_out(write_clock)
  );

  // write side hold-off after reset
  logic [HOLDOFF_WIDTH-1:0] holdoff_count;
  logic                     write_hold;
  logic                     write_hold_delayed;
  logic                     write_reset;

  always_ff @(posedge clk) begin
    if (rst) begin
      holdoff_count <= '0;
      write_hold <= 1'b1;
    end else if (write_hold) begin
      holdoff_count <= holdoff_count + 1'b1;
      if (holdoff_count == HOLDOFF_WIDTH'(HOLDOFF - 1)) begin
        write_hold <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    write_hold_delayed <= rst | write_hold;
  end

  // the scan shift must not clear chain flops through this reset, so test_mode blocks it
  assign write_reset = write_hold & ~test_mode;

  // write pointer
  // Only the Gray pointer is stored, and the binary one is decoded from it, so the
  // two can never disagree, whatever state the write side starts in.
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] write_pointer_next;
  logic [POINTER_WIDTH-1:0] write_pointer_gray;

  always_comb begin
    for (int bit_index = 0; bit_index < POINTER_WIDTH; bit_index++) begin
      write_pointer[bit_index] = ^(write_pointer_gray >> bit_index);
    end
  end

  assign write_pointer_next = write_pointer + 1'b1;

  always_ff @(posedge write_clock or posedge write_reset) begin
    if (write_reset) begin
      write_pointer_gray <= '0;
    end else if (write_valid) begin
      write_pointer_gray <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  // storage
  logic                     read_enable;
  logic [POINTER_WIDTH-1:0] fetch_pointer;
  logic [31:0]              read_data;

  if (FLOP_STORAGE) begin : g_flop_storage
    logic [31:0] storage [DEPTH];

    always_ff @(posedge write_clock) begin
      if (write_valid) begin
        storage[write_pointer[ADDRESS_WIDTH-1:0]] <= write_data;
      end
    end

    always_ff @(posedge clk) begin
      if (read_enable) begin
        read_data <= storage[fetch_pointer[ADDRESS_WIDTH-1:0]];
      end
    end
  end else begin : g_regfile_storage
    logic [45:0] read_word;

    if (DEPTH != 32) begin : g_depth_check
      $error("dspc_link_rx: regfile storage holds exactly 32 words");
    end

    dspc_regfile_32x46 u_storage (
      .write_clk(write_clock),
      .write_enable(write_valid),
      .write_address(write_pointer[4:0]),
      .write_data({14'b0, write_data}),
      .read_clk(clk),
      .read_enable(read_enable),
      .read_address(fetch_pointer[4:0]),
      .read_data(read_word)
    );

    assign read_data = read_word[31:0];
  end

  // write pointer into the read domain
  logic [POINTER_WIDTH-1:0] synced_gray;
  logic [POINTER_WIDTH-1:0] synced_pointer;

  dspc_sync #(
    .WIDTH(POINTER_WIDTH)
  ) u_pointer_sync (
    .clk(clk),
    .async_in(write_pointer_gray),
    .sync_out(synced_gray)
  );

  always_comb begin
    for (int bit_index = 0; bit_index < POINTER_WIDTH; bit_index++) begin
      synced_pointer[bit_index] = ^(synced_gray >> bit_index);
    end
  end

  // read side
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [POINTER_WIDTH-1:0] used;
  logic                     stored;
  logic                     read_pending;
  logic [1:0]               head_count;
  logic [1:0]               head_remaining;
  logic [31:0]              head_word [2];

  assign used = synced_pointer - read_pointer;
  assign stored = !write_hold && (synced_pointer != fetch_pointer);
  assign head_remaining = head_count - {1'b0, pop};

  // the head buffer has room for a read when a slot is free or the head leaves this cycle
  assign read_enable = stored && !discard && ((head_count + {1'b0, read_pending} <= 2'd1) || pop);

  // While the write side is held, the read side follows the synchronized write
  // pointer instead of clearing to 0. The pointers then agree at the release even
  // where a simulator never applied the write side's reset, because that reset was
  // already high when the simulation started.
  always_ff @(posedge clk) begin
    if (rst) begin
      read_pointer <= '0;
      fetch_pointer <= '0;
      read_pending <= 1'b0;
      head_count <= '0;
    end else if (write_hold || discard) begin
      read_pointer <= synced_pointer;
      fetch_pointer <= synced_pointer;
      read_pending <= 1'b0;
      head_count <= '0;
    end else begin
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      if (read_enable) begin
        fetch_pointer <= fetch_pointer + 1'b1;
      end
      read_pending <= read_enable;
      head_count <= head_remaining + {1'b0, read_pending};
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      head_word[0] <= head_word[1];
    end
    if (read_pending) begin
      if (head_remaining == 2'd0) begin
        head_word[0] <= read_data;
      end else begin
        head_word[1] <= read_data;
      end
    end
  end

  assign ready = head_count != 2'd0;
  assign head = head_word[0];
  assign occupancy = write_hold ? '0 : used;

  // full, one register per direction
  always_ff @(posedge clk) begin
    for (int direction = 0; direction < DIRECTIONS; direction++) begin
      full[direction] <= rst | write_hold_delayed | !direction_enable[direction] | (used >= FULL_LEVEL);
    end
  end

endmodule
