`define TILE_LINK_PORTS(side) \
  input  logic [31:0] side``_rx_data, \
  input  logic        side``_rx_valid, \
  input  logic        side``_rx_clk, \
  output logic        side``_rx_full, \
  output logic [31:0] side``_tx_data, \
  output logic        side``_tx_valid, \
  output logic        side``_tx_clk, \
  input  logic        side``_tx_full

`define TILE_LINK(side, number) \
  link_model u_link_``side ( \
    .id(index * 8 + number), \
    .clk(clk), \
    .rst(rst), \
    .closing(closing), \
    .test_mode(test_mode), \
    .rx_data(side``_rx_data), \
    .rx_valid(side``_rx_valid), \
    .rx_clk(side``_rx_clk), \
    .rx_full(side``_rx_full), \
    .tx_data(side``_tx_data), \
    .tx_valid(side``_tx_valid), \
    .tx_clk(side``_tx_clk), \
    .tx_full(side``_tx_full) \
  );

// behavioural stand-in for the tile: real link units, the load protocol and a halt control
module dspc_tile (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       load,
  output logic       loading,
  output logic       halted,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic [1:0] scan_in,
  output logic [1:0] scan_out,
  `TILE_LINK_PORTS(north_net1),
  `TILE_LINK_PORTS(north_net2),
  `TILE_LINK_PORTS(south_net1),
  `TILE_LINK_PORTS(south_net2),
  `TILE_LINK_PORTS(spine_net1),
  `TILE_LINK_PORTS(spine_net2),
  `TILE_LINK_PORTS(outer_net1),
  `TILE_LINK_PORTS(outer_net2)
);

  import spine_bench_pkg::*;

  // tile index from the instance name
  int index;

  initial begin
    string path;
    path = $sformatf("%m");
    for (int position = 0; position + 8 < path.len(); position++) begin
      if (path.substr(position, position + 6) == "u_tile_") begin
        index = (path[position + 7] == "e") ? 4 : 0;
        index += path[position + 8] - "0";
      end
    end
  end

  assign scan_out = scan_in & {2{scan_en}};

  // reset
  logic closing;
  logic rst;

  dspc_reset_ctrl u_reset (
    .clk(clk),
    .rst_n(rst_n),
    .closing(closing),
    .rst(rst)
  );

  // links: north, south, spine, outer, networks 1 and 2
  `TILE_LINK(north_net1, 0)
  `TILE_LINK(north_net2, 1)
  `TILE_LINK(south_net1, 2)
  `TILE_LINK(south_net2, 3)
  `TILE_LINK(spine_net1, 4)
  `TILE_LINK(spine_net2, 5)
  `TILE_LINK(outer_net1, 6)
  `TILE_LINK(outer_net2, 7)

  // load protocol and loader
  localparam int SPINE_NET2 = 5;

  logic        load_seen;
  int          settle;
  int          consumed;
  bit          expect_data;
  logic [31:0] address;
  logic [31:0] word;

  always @(posedge clk) begin
    if (rst) begin
      load_seen <= 1'b0;
      loading <= 1'b0;
      halted <= 1'b0;
      settle <= 0;
    end else begin
      load_seen <= load;
      if (load && !load_seen) begin
        loading <= 1'b0;
        halted <= 1'b0;
        settle <= 8;
        loads_started[index]++;
      end else if (settle > 0) begin
        settle <= settle - 1;
        if (settle == 1) begin
          consumed = receive_count[index * 8 + SPINE_NET2];
          image_start[index] = image_count[index];
          expect_data = 1'b0;
          loading <= 1'b1;
        end
      end else if (halt_request[index] && !loading) begin
        halted <= 1'b1;
        halt_request[index] = 1'b0;
      end
    end

    while (receive_count[index * 8 + SPINE_NET2] > consumed && settle == 0) begin
      word = receive_buffer[index * 8 + SPINE_NET2][consumed % DEPTH];
      consumed++;
      if (!loading) begin
        stream_buffer[index][stream_count[index] % DEPTH] = word;
        stream_count[index]++;
      end else if (expect_data) begin
        image_buffer[index][image_count[index] % DEPTH] = address;
        image_buffer[index][(image_count[index] + 1) % DEPTH] = word;
        image_count[index] += 2;
        expect_data = 1'b0;
      end else if (word == 32'hFFFF_FFFF) begin
        loading <= 1'b0;
        loads_finished[index]++;
        break;
      end else begin
        address = word;
        expect_data = 1'b1;
      end
    end
  end

endmodule
