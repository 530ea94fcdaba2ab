`timescale 1ps/1ps

module tb_link;

  localparam int PAIRS = 7;

  logic [PAIRS-1:0] done;
  int               errors [PAIRS];

  // tile receivers at 1:1, 1:4, 4:1 and an unrelated ratio
  link_pair #(.SEND_PERIOD(1250), .RECEIVE_PERIOD(1250), .SEED(1)) u_ratio_1_1 (.done(done[0]), .errors(errors[0]));
  link_pair #(.SEND_PERIOD(1250), .RECEIVE_PERIOD(5000), .SEED(2)) u_ratio_1_4 (.done(done[1]), .errors(errors[1]));
  link_pair #(.SEND_PERIOD(5000), .RECEIVE_PERIOD(1250), .SEED(3)) u_ratio_4_1 (.done(done[2]), .errors(errors[2]));
  link_pair #(.SEND_PERIOD(1250), .RECEIVE_PERIOD(1730), .SEED(4)) u_ratio_odd (.done(done[3]), .errors(errors[3]));

  // gateway receivers, flip-flop storage
  link_pair #(.SEND_PERIOD(1250), .RECEIVE_PERIOD(1250), .DEPTH(16), .F(9), .FLOP_STORAGE(1'b1), .SEED(5))
    u_gateway_1_1 (.done(done[4]), .errors(errors[4]));
  link_pair #(.SEND_PERIOD(5000), .RECEIVE_PERIOD(1250), .DEPTH(16), .F(9), .FLOP_STORAGE(1'b1), .SEED(6))
    u_gateway_4_1 (.done(done[5]), .errors(errors[5]));
  link_pair #(.SEND_PERIOD(1250), .RECEIVE_PERIOD(1310), .DEPTH(16), .F(9), .FLOP_STORAGE(1'b1), .SEED(7))
    u_gateway_odd (.done(done[6]), .errors(errors[6]));

  initial begin
    int total;
    fork
      wait (&done);
      #100ms;
    join_any
    total = 0;
    for (int pair = 0; pair < PAIRS; pair++) begin
      total += errors[pair];
    end
    if (!(&done)) begin
      $display("FAIL tb_link: timeout, done %b", done);
      $fatal(1);
    end
    if (total != 0) begin
      $display("FAIL tb_link: %0d errors", total);
      $fatal(1);
    end
    $display("PASS tb_link");
    $finish;
  end

endmodule
