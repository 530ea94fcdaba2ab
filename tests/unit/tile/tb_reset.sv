`timescale 1ps/1ps

module tb_reset;

  localparam int INSTANCES = 64;
  localparam int PERIOD = 1250;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   errors = 0;

  always #(PERIOD / 2) clk = ~clk;

  logic [INSTANCES-1:0] closing;
  logic [INSTANCES-1:0] rst;

  // every copy starts from its own random state
  for (genvar index = 0; index < INSTANCES; index++) begin : g_controller
    dspc_reset_ctrl u_reset_ctrl (
      .clk(clk),
      .rst_n(rst_n),
      .closing(closing[index]),
      .rst(rst[index])
    );
  end

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      $display("reset: %s", message);
      errors++;
    end
  endtask

  // cycles from the fall of rst_n to closed links and to reset, all copies
  // closing feeds the rx_full registers, so the links close one edge after it
  task automatic measure(input int pulse_cycles, output int close_cycles, output int reset_cycles);
    int cycle;
    close_cycles = -1;
    reset_cycles = -1;
    #(PERIOD / 4);
    rst_n = 1'b0;
    for (cycle = 1; cycle < 200; cycle++) begin
      @(posedge clk);
      #1;
      if (cycle == pulse_cycles) begin
        rst_n = 1'b1;
      end
      if (close_cycles < 0 && &closing) begin
        close_cycles = cycle + 1;
      end
      if (reset_cycles < 0 && &rst) begin
        reset_cycles = cycle;
      end
      if (reset_cycles >= 0 && rst_n && rst == '0) begin
        break;
      end
    end
    check(rst == '0, "reset not released");
  endtask

  initial begin
    int close_cycles;
    int reset_cycles;
    int power_up_cycles;
    int released_cycle;

    // power-up from random state, rst_n low for 64 cycles
    power_up_cycles = -1;
    for (int cycle = 1; cycle <= 64; cycle++) begin
      @(posedge clk);
      #1;
      if (power_up_cycles < 0 && &rst) begin
        power_up_cycles = cycle;
      end
      if (power_up_cycles >= 0) begin
        check(&rst, $sformatf("reset dropped at power-up cycle %0d", cycle));
      end
    end
    check(power_up_cycles > 0, "no reset within 64 power-up cycles");
    $display("reset: power-up reached reset in every copy after %0d cycles", power_up_cycles);
    rst_n = 1'b1;
    released_cycle = 0;
    while (rst != '0 && released_cycle < 10) begin
      @(posedge clk);
      #1;
      released_cycle++;
    end
    check(rst == '0 && closing == '0, "not running after power-up");
    repeat (10) @(posedge clk);

    // long request
    measure(40, close_cycles, reset_cycles);
    $display("reset: 40-cycle request, links closed after %0d cycles, reset after %0d", close_cycles, reset_cycles);
    check(close_cycles <= 3, "closing later than 3 cycles");
    check(reset_cycles - close_cycles == dspc_pkg::CLOSE_CYCLES, "reset not 20 cycles after closing");
    repeat (10) @(posedge clk);

    // short pulse is stretched
    measure(2, close_cycles, reset_cycles);
    $display("reset: 2-cycle request, links closed after %0d cycles, reset after %0d", close_cycles, reset_cycles);
    check(close_cycles <= 3, "closing later than 3 cycles on a short pulse");
    check(reset_cycles - close_cycles == dspc_pkg::CLOSE_CYCLES, "short pulse not stretched");

    if (errors != 0) begin
      $display("FAIL tb_reset: %0d errors", errors);
      $fatal(1);
    end
    $display("PASS tb_reset");
    $finish;
  end

endmodule
