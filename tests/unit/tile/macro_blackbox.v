(* blackbox *) module ICGx1_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK); endmodule
(* blackbox *) module fakeregfile_32x46 (input wclk, input wen_in, input [4:0] waddr_in, input [45:0] wdata_in, input [45:0] wmask_in, input rclk, input ren_in, input [4:0] raddr_in, output [45:0] rdata_out); endmodule
(* blackbox *) module fakeregfile_64x64 (input wclk, input wen_in, input [5:0] waddr_in, input [63:0] wdata_in, input [63:0] wmask_in, input rclk, input ren_in, input [5:0] raddr_in, output [63:0] rdata_out); endmodule
(* blackbox *) module fakeram_256x64 (input clk, input ce_in, input we_in, input [7:0] addr_in, input [63:0] wd_in, output [63:0] rd_out); endmodule
(* blackbox *) module fakeram7_256x32 (input clk, input ce_in, input we_in, input [7:0] addr_in, input [31:0] wd_in, output [31:0] rd_out); endmodule
(* blackbox *) module INVx1_ASAP7_75t_R (input A, output Y); endmodule
(* blackbox *) module AO22x2_ASAP7_75t_R (input A1, input A2, input B1, input B2, output Y); endmodule
