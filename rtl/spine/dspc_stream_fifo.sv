module dspc_stream_fifo (
  input  logic        write_clk,
  input  logic        write_rst,
  input  logic        write_close,
  input  logic        write_valid,
  input  logic [63:0] write_data,
  output logic        write_ready,

  input  logic        read_clk,
  input  logic        read_rst,
  input  logic        read_close,
  output logic        read_valid,
  output logic [63:0] read_data,
  input  logic        read_ready
);

  // a side that leaves reset stays cleared for 16 of its cycles. That is longer than
  // the other side takes to see the reset, clear its own pointer and return it.
  localparam int HOLDOFF = 16;

  function automatic logic [6:0] to_gray(input logic [6:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [6:0] from_gray(input logic [6:0] value);
    logic [6:0] result;
    for (int bit_index = 0; bit_index < 7; bit_index++) begin
      result[bit_index] = ^(value >> bit_index);
    end
    return result;
  endfunction

  // write side state
  logic [3:0] write_holdoff;
  logic       write_live;
  logic       read_live;
  logic       read_live_synced;
  logic [6:0] read_gray;
  logic       write_clear;

  always_ff @(posedge write_clk) begin
    if (write_rst) begin
      write_holdoff <= 4'(HOLDOFF - 1);
      write_live <= 1'b0;
    end else begin
      if (write_holdoff != 4'd0) begin
        write_holdoff <= write_holdoff - 4'd1;
      end
      write_live <= write_holdoff == 4'd0;
    end
  end

  dspc_sync u_read_live_sync (
    .clk(write_clk),
    .async_in(read_live),
    .sync_out(read_live_synced)
  );

  assign write_clear = write_rst | ~write_live | ~read_live_synced;

  // a close stays in force until the other side is seen in reset, since a short reset
  // pulse can end here long before the other side has started its own reset
  logic write_closed;

  always_ff @(posedge write_clk) begin
    if (write_close) begin
      write_closed <= 1'b1;
    end else if (write_clear) begin
      write_closed <= 1'b0;
    end
  end

  // write pointer
  logic [6:0] write_pointer;
  logic [6:0] write_gray;
  logic [6:0] read_gray_synced;
  logic [6:0] read_pointer_seen;
  logic       full;
  logic       write_enable;

  // the read pointer takes one register more than the live flag, so that a reset
  // of the read side is always seen before its cleared pointer.
  dspc_sync #(
    .WIDTH(7)
  ) u_read_pointer_sync (
    .clk(write_clk),
    .async_in(read_gray),
    .sync_out(read_gray_synced)
  );

  assign full = (write_pointer[6] != read_pointer_seen[6]) && (write_pointer[5:0] == read_pointer_seen[5:0]);
  assign write_ready = !write_clear && !write_close && !write_closed && !full;
  assign write_enable = write_valid && write_ready;

  always_ff @(posedge write_clk) begin
    if (write_clear) begin
      write_pointer <= 7'd0;
      write_gray <= 7'd0;
      read_pointer_seen <= 7'd0;
    end else begin
      if (write_enable) begin
        write_pointer <= write_pointer + 7'd1;
        write_gray <= to_gray(write_pointer + 7'd1);
      end
      read_pointer_seen <= from_gray(read_gray_synced);
    end
  end

  // storage
  logic       fetch;
  logic [6:0] read_pointer;

  dspc_regfile_64x64 u_storage (
    .write_clk(write_clk),
    .write_enable(write_enable),
    .write_address(write_pointer[5:0]),
    .write_data(write_data),
    .read_clk(read_clk),
    .read_enable(fetch),
    .read_address(read_pointer[5:0]),
    .read_data(read_data)
  );

  // read side state
  logic [3:0] read_holdoff;
  logic       write_live_synced;
  logic       read_clear;

  always_ff @(posedge read_clk) begin
    if (read_rst) begin
      read_holdoff <= 4'(HOLDOFF - 1);
      read_live <= 1'b0;
    end else begin
      if (read_holdoff != 4'd0) begin
        read_holdoff <= read_holdoff - 4'd1;
      end
      read_live <= read_holdoff == 4'd0;
    end
  end

  dspc_sync u_write_live_sync (
    .clk(read_clk),
    .async_in(write_live),
    .sync_out(write_live_synced)
  );

  assign read_clear = read_rst | ~read_live | ~write_live_synced;

  logic read_closed;

  always_ff @(posedge read_clk) begin
    if (read_close) begin
      read_closed <= 1'b1;
    end else if (read_clear) begin
      read_closed <= 1'b0;
    end
  end

  // read pointer
  // the regfile output is the stage behind the pointer. It holds its word while
  // read_enable is low, so the word stays presented until it is taken.
  logic [6:0] write_gray_synced;
  logic [6:0] write_pointer_seen;
  logic       stored;
  logic       presented;

  dspc_sync #(
    .WIDTH(7)
  ) u_write_pointer_sync (
    .clk(read_clk),
    .async_in(write_gray),
    .sync_out(write_gray_synced)
  );

  assign stored = read_pointer != write_pointer_seen;
  assign read_valid = presented && !read_close && !read_closed && !read_clear;
  assign fetch = stored && !read_clear && !read_close && !read_closed && (!presented || read_ready);

  always_ff @(posedge read_clk) begin
    if (read_clear) begin
      read_pointer <= 7'd0;
      read_gray <= 7'd0;
      write_pointer_seen <= 7'd0;
      presented <= 1'b0;
    end else begin
      if (fetch) begin
        read_pointer <= read_pointer + 7'd1;
        read_gray <= to_gray(read_pointer + 7'd1);
      end
      write_pointer_seen <= from_gray(write_gray_synced);
      if (fetch) begin
        presented <= 1'b1;
      end else if (read_valid && read_ready) begin
        presented <= 1'b0;
      end
    end
  end

endmodule
