package dspc_pkg;

  // link flow control
  localparam int TILE_FIFO_DEPTH = 32;
  localparam int TILE_FIFO_F = 20;
  localparam int GATEWAY_FIFO_DEPTH = 16;
  localparam int GATEWAY_FIFO_F = 9;
  localparam int WRITE_HOLDOFF_CYCLES = 16;
  localparam int CLOSE_CYCLES = 20;
  localparam int SELECT_QUIET_CYCLES = 20;

  // switch setting fields
  localparam logic [1:0] SIDE_NORTH = 2'd0;
  localparam logic [1:0] SIDE_SOUTH = 2'd1;
  localparam logic [1:0] SIDE_SPINE = 2'd2;
  localparam logic [1:0] SIDE_OUTER = 2'd3;
  localparam logic [31:0] SWITCH_RESET = 32'h0000_0002;

  // loader addresses
  localparam logic [31:0] LOAD_SWITCH_NET1 = 32'h0001_0000;
  localparam logic [31:0] LOAD_SWITCH_NET2 = 32'h0001_0001;
  localparam logic [31:0] LOAD_END = 32'hFFFF_FFFF;

  // status registers
  localparam logic [11:0] STATUS_OCCUPANCY_NET1 = 12'h800;
  localparam logic [11:0] STATUS_OCCUPANCY_NET2 = 12'h804;
  localparam logic [11:0] STATUS_FULL = 12'h808;
  localparam logic [11:0] STATUS_CYCLES = 12'h80C;

  // beat kinds
  localparam logic [3:0] KIND_WORD = 4'd0;
  localparam logic [3:0] KIND_REGISTER_WRITE = 4'd1;
  localparam logic [3:0] KIND_STATUS_REQUEST = 4'd2;
  localparam logic [3:0] KIND_STATUS_REPLY = 4'd3;

  // gateway registers
  localparam logic [7:0] REG_LOAD = 8'h00;
  localparam logic [7:0] REG_DIVIDE = 8'h01;
  localparam logic [7:0] REG_TIMEOUT = 8'h02;

  // status request addresses
  localparam logic [7:0] STAT_STATE = 8'h00;
  localparam logic [7:0] STAT_DROPPED = 8'h01;
  localparam logic [7:0] STAT_SENT = 8'h02;
  localparam logic [7:0] STAT_RECEIVED = 8'h03;
  localparam logic [7:0] STAT_TIMEOUT = 8'h04;

  localparam int TIMEOUT_CYCLES = 4096;

endpackage
