module scan_block (clk, scan_en, scan_in, scan_out, data_in, data_out);
  input clk;
  input scan_en;
  input scan_in;
  output scan_out;
  input data_in;
  output data_out;
  wire enable;
  wire first_qn;
  wire first_inverted;
  wire second_qn;

  BUFx2_ASAP7_75t_R enable_buffer (.A(scan_en), .Y(enable));
  SDFHx1_ASAP7_75t_R block_flop_0 (.CLK(clk), .D(data_in), .SE(enable), .SI(scan_in), .QN(first_qn));
  INVx1_ASAP7_75t_R chain_inverter (.A(first_qn), .Y(first_inverted));
  SDFHx1_ASAP7_75t_SL block_flop_1 (.CLK(clk), .D(first_qn), .SE(enable), .SI(first_inverted), .QN(second_qn));
  SDFHx2_ASAP7_75t_L block_flop_2 (.CLK(clk), .D(second_qn), .SE(enable), .SI(second_qn), .QN(data_out));
  assign scan_out = data_out;
endmodule

module dspc_tile (clk, rst_n, load, loading, test_mode, scan_en, scan_in, scan_out);
  input clk;
  input rst_n;
  input load;
  output loading;
  input test_mode;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire enable;
  wire chain_0_in;
  wire a_qn;
  wire b_qn;
  wire lockup_q;
  wire block_out;
  wire c_qn;
  wire c_inverted;
  wire d_qn;
  wire status_qn;

  BUFx4_ASAP7_75t_R enable_buffer (.A(scan_en), .Y(enable));

  // chain 0
  HB1xp67_ASAP7_75t_R hold_buffer (.A(scan_in[0]), .Y(chain_0_in));
  SDFHx1_ASAP7_75t_R flop_a (.CLK(clk), .D(load), .SE(enable), .SI(chain_0_in), .QN(a_qn));
  SDFHx1_ASAP7_75t_R flop_b (.CLK(clk), .D(a_qn), .SE(enable), .SI(a_qn), .QN(b_qn));
  DLLx1_ASAP7_75t_R lockup (.CLK(clk), .D(b_qn), .Q(lockup_q));
  scan_block u_block (.clk(clk), .scan_en(enable), .scan_in(lockup_q), .scan_out(block_out), .data_in(b_qn), .data_out(loading));
  BUFx2_ASAP7_75t_R out_buffer (.A(block_out), .Y(scan_out[0]));

  // chain 1
  SDFHx1_ASAP7_75t_R flop_c (.CLK(clk), .D(load), .SE(enable), .SI(scan_in[1]), .QN(c_qn));
  INVx2_ASAP7_75t_R inverter_c (.A(c_qn), .Y(c_inverted));
  SDFHx1_ASAP7_75t_R flop_d (.CLK(clk), .D(c_qn), .SE(enable), .SI(c_inverted), .QN(d_qn));
  assign scan_out[1] = d_qn;

  // no scan twin
  DFFASRHQNx1_ASAP7_75t_R status_flop (.CLK(clk), .D(load), .RESETN(rst_n), .SETN(1'b1), .QN(status_qn));
endmodule
