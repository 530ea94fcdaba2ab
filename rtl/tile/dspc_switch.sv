module dspc_switch (
  input  logic             clk,
  input  logic             rst,

  input  logic             load_begin,
  input  logic             setting_write,
  input  logic [31:0]      setting_data,
  input  logic             apply,
  input  logic             force_spine,
  input  logic             quiet_start,

  output logic [1:0]       select,
  output logic [3:0]       mask,
  output logic [3:0]       direction_enable,
  output logic             quiet,

  input  logic [3:0][31:0] rx_data,
  input  logic [3:0]       rx_valid,
  input  logic [3:0]       rx_clk,
  output logic [31:0]      write_data,
  output logic             write_valid,
  output logic             write_clk
);

  localparam int QUIET_CYCLES = dspc_pkg::SELECT_QUIET_CYCLES;
  localparam int QUIET_WIDTH = $clog2(QUIET_CYCLES + 1);

  // settings
  logic [1:0] shadow_select;
  logic [3:0] shadow_mask;
  logic [1:0] setting_select;

  always_ff @(posedge clk) begin
    if (rst) begin
      shadow_select <= dspc_pkg::SWITCH_RESET[1:0];
      shadow_mask <= dspc_pkg::SWITCH_RESET[7:4];
      setting_select <= dspc_pkg::SWITCH_RESET[1:0];
      mask <= dspc_pkg::SWITCH_RESET[7:4];
    end else begin
      if (load_begin) begin
        shadow_select <= setting_select;
        shadow_mask <= mask;
      end else if (setting_write) begin
        shadow_select <= setting_data[1:0];
        shadow_mask <= setting_data[7:4];
      end
      if (apply) begin
        setting_select <= shadow_select;
        mask <= shadow_mask;
      end
    end
  end

  // input select with quiet period
  // the full registers follow the quiet flag one edge later, so the flag is
  // held one cycle longer than the full period it must produce
  logic [1:0]             target_select;
  logic [QUIET_WIDTH-1:0] quiet_count;

  assign target_select = force_spine ? dspc_pkg::SIDE_SPINE : setting_select;

  always_ff @(posedge clk) begin
    if (rst) begin
      select <= dspc_pkg::SIDE_SPINE;
      quiet <= 1'b0;
      quiet_count <= '0;
    end else if (quiet_start || (!quiet && target_select != select)) begin
      quiet <= 1'b1;
      quiet_count <= '0;
    end else if (quiet) begin
      quiet_count <= quiet_count + 1'b1;
      if (quiet_count == QUIET_WIDTH'(QUIET_CYCLES)) begin
        quiet <= 1'b0;
        select <= target_select;
      end
    end
  end

  always_comb begin
    for (int direction = 0; direction < 4; direction++) begin
      direction_enable[direction] = !quiet && target_select == select && select == 2'(direction);
    end
  end

  // input mux
  assign write_data = rx_data[select];
  assign write_valid = rx_valid[select];

  // the select only changes at the end of a quiet period, when every
  // forwarded clock has stopped low, so the mux cannot cut a pulse
  logic clock_north_south;
  logic clock_spine_outer;

  dspc_clock_mux u_clock_mux_north_south (
    .clk_0(rx_clk[0]),
    .clk_1(rx_clk[1]),
    .select(select[0]),
    .clk_out(clock_north_south)
  );

  dspc_clock_mux u_clock_mux_spine_outer (
    .clk_0(rx_clk[2]),
    .clk_1(rx_clk[3]),
    .select(select[0]),
    .clk_out(clock_spine_outer)
  );

  dspc_clock_mux u_clock_mux_side (
    .clk_0(clock_north_south),
    .clk_1(clock_spine_outer),
    .select(select[1]),
    .clk_out(write_clk)
  );

endmodule
