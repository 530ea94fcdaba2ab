module dspc_loader (
  input  logic        clk,
  input  logic        rst,

  input  logic        load,
  output logic        loading,
  output logic        core_hold,
  output logic        load_begin,
  output logic        load_active,
  input  logic        select_quiet,
  output logic        discard,
  output logic        apply,

  input  logic        ready,
  input  logic [31:0] head,
  output logic        pop,

  output logic [1:0]  setting_write,
  output logic [31:0] setting_data,

  output logic        imem_enable,
  output logic        imem_write,
  output logic [7:0]  imem_row,
  output logic [63:0] imem_write_data,
  input  logic [63:0] imem_read_data
);

  localparam int SETTLE_CYCLES = 4;

  localparam logic [2:0] STATE_IDLE = 3'd0;
  localparam logic [2:0] STATE_QUIET = 3'd1;
  localparam logic [2:0] STATE_SETTLE = 3'd2;
  localparam logic [2:0] STATE_ADDRESS = 3'd3;
  localparam logic [2:0] STATE_DATA = 3'd4;

  // load request edge
  logic load_previous;

  always_ff @(posedge clk) begin
    if (rst) begin
      load_previous <= 1'b0;
    end else begin
      load_previous <= load;
    end
  end

  assign load_begin = load && !load_previous;

  // sequence
  logic [2:0] state;
  logic [1:0] settle_count;
  logic       address_end;

  assign address_end = head == dspc_pkg::LOAD_END;
  assign pop = (state == STATE_ADDRESS || state == STATE_DATA) && ready && !load_begin;
  assign discard = state == STATE_SETTLE && settle_count == 2'(SETTLE_CYCLES - 1) && !load_begin;
  assign apply = state == STATE_ADDRESS && pop && address_end;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= STATE_IDLE;
      settle_count <= '0;
      loading <= 1'b0;
      core_hold <= 1'b1;
      load_active <= 1'b0;
    end else if (load_begin) begin
      state <= STATE_QUIET;
      loading <= 1'b0;
      core_hold <= 1'b1;
      load_active <= 1'b1;
    end else begin
      case (state)
        STATE_QUIET: begin
          settle_count <= '0;
          if (!select_quiet) begin
            state <= STATE_SETTLE;
          end
        end

        STATE_SETTLE: begin
          settle_count <= settle_count + 1'b1;
          if (discard) begin
            state <= STATE_ADDRESS;
            loading <= 1'b1;
          end
        end

        STATE_ADDRESS: begin
          if (apply) begin
            state <= STATE_IDLE;
            loading <= 1'b0;
            core_hold <= 1'b0;
            load_active <= 1'b0;
          end else if (pop) begin
            state <= STATE_DATA;
          end
        end

        STATE_DATA: begin
          if (pop) begin
            state <= STATE_ADDRESS;
          end
        end

        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // address word decode
  logic       target_instruction;
  logic [1:0] target_setting;
  logic [7:0] target_row;
  logic       target_half;

  always_ff @(posedge clk) begin
    if (state == STATE_ADDRESS && pop) begin
      target_instruction <= head[31:9] == 23'd0;
      target_setting[0] <= head == dspc_pkg::LOAD_SWITCH_NET1;
      target_setting[1] <= head == dspc_pkg::LOAD_SWITCH_NET2;
      target_row <= head[8:1];
      target_half <= head[0];
    end
  end

  // data word
  logic data_pop;

  assign data_pop = state == STATE_DATA && pop;
  assign setting_write = data_pop ? target_setting : 2'b00;
  assign setting_data = head;

  // instruction memory, read the row, merge, write it back
  logic        write_pending;
  logic [7:0]  write_row;
  logic        write_half;
  logic [31:0] write_word;
  logic        read_row;

  assign read_row = data_pop && target_instruction;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= read_row;
    end
  end

  always_ff @(posedge clk) begin
    if (read_row) begin
      write_row <= target_row;
      write_half <= target_half;
      write_word <= head;
    end
  end

  assign imem_enable = read_row || write_pending;
  assign imem_write = write_pending;
  assign imem_row = write_pending ? write_row : target_row;
  assign imem_write_data = write_half ? {write_word, imem_read_data[31:0]} : {imem_read_data[63:32], write_word};

endmodule
