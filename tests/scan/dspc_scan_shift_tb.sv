`timescale 1ps/1ps

module dspc_scan_shift_tb;

  localparam int PERIOD = 5000;
  localparam int EXTRA_CYCLES = 8;
  localparam int MESSAGE_LIMIT = 20;

  // 0011 repeated, bit 0 first
  localparam logic [3:0] FLUSH = 4'b1100;

`ifdef SCAN_CLUSTER
  localparam int CHAINS = 24;
`else
  localparam int CHAINS = 2;
`endif

  // scan_in is unknown until the shift starts, so a clock edge before it leaves the chains unknown
  logic                clk = 1'b0;
  logic [CHAINS-1:0]   scan_in = 'x;
  logic [CHAINS-1:0]   scan_out;

  always #(PERIOD / 2) clk = ~clk;

  // every other input floats, which the shift must not depend on
`ifdef SCAN_CLUSTER
  dspc_cluster u_dut (
    .clk_cluster(clk),
    .clk_fabric(clk),
    .rst_cluster_n(1'b1),
    .rst_fabric_n(1'b1),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  dspc_tile u_dut (
    .clk(clk),
    .rst_n(1'b1),
    .load(1'b0),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`endif

  // chain lengths and output parities from the netlist
  int length [CHAINS];
  int parity [CHAINS];

  initial begin
    string table_file;
    int    file;
    int    chain;
    int    chain_length;
    int    chain_parity;

    foreach (length[index]) begin
      length[index] = 0;
    end
    if (!$value$plusargs("chains=%s", table_file)) begin
      $fatal(1, "no chain table given (+chains=FILE)");
    end
    file = $fopen(table_file, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", table_file);
    end
    while ($fscanf(file, "%d %d %d", chain, chain_length, chain_parity) == 3) begin
      if (chain >= 0 && chain < CHAINS) begin
        length[chain] = chain_length;
        parity[chain] = chain_parity;
      end
    end
    $fclose(file);
  end

  // shift
  // pattern bit e enters at rising edge e and leaves the chain of length L at edge e + L - 1.
  // Until then scan_out shows the unknown power-up state of the last flop, so a chain that
  // delivers a known bit early is shorter than the netlist says.
  int failures = 0;
  int checked = 0;

  task automatic fail(input string message);
    failures++;
    if (failures <= MESSAGE_LIMIT) begin
      $error("%s", message);
    end
  endtask

  initial begin
    int longest = 0;
    logic expected;

    #1;
    foreach (length[index]) begin
      if (length[index] == 0) begin
        fail($sformatf("chain %0d is not in the chain table", index));
      end
      longest = length[index] > longest ? length[index] : longest;
    end

    @(negedge clk);
    for (int shift_edge = 0; shift_edge < longest + EXTRA_CYCLES; shift_edge++) begin
      scan_in = {CHAINS{FLUSH[shift_edge % 4]}};
      @(posedge clk);
      @(negedge clk);
      foreach (length[index]) begin
        if (length[index] == 0) begin
          continue;
        end
        if (shift_edge < length[index] - 1) begin
          if (!$isunknown(scan_out[index])) begin
            fail($sformatf("scan_out[%0d] is %b after edge %0d, before the %0d flops of the chain are filled",
              index, scan_out[index], shift_edge, length[index]));
          end
        end else begin
          expected = FLUSH[(shift_edge - length[index] + 1) % 4] ^ parity[index][0];
          checked++;
          if (scan_out[index] !== expected) begin
            fail($sformatf("scan_out[%0d] is %b after edge %0d, expected %b", index, scan_out[index], shift_edge, expected));
          end
        end
      end
    end

    if (failures > MESSAGE_LIMIT) begin
      $display("%0d more failures not shown", failures - MESSAGE_LIMIT);
    end
    if (failures == 0) begin
      $display("dspc_scan_shift_tb: passed, %0d chains, %0d shift cycles, %0d output bits checked", CHAINS, longest + EXTRA_CYCLES, checked);
    end else begin
      $error("dspc_scan_shift_tb: %0d failures", failures);
    end
    $finish;
  end

endmodule
