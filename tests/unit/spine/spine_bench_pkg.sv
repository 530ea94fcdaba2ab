package spine_bench_pkg;

  // link models 0 to 63 belong to the tiles (tile index times 8 plus link), 64 to 111 to the cluster edges
  localparam int LINKS = 112;
  localparam int DEPTH = 1024;

  // fixed arrays with counts: the simulator aliases the members of an array of queues
  logic [31:0] send_buffer [LINKS][DEPTH];
  int          send_count [LINKS];
  int          send_taken [LINKS];
  logic [31:0] receive_buffer [LINKS][DEPTH];
  int          receive_count [LINKS];
  bit          hold_full [LINKS];
  int          overflow [LINKS];

  // tile models
  bit          halt_request [8];
  int          loads_started [8];
  int          loads_finished [8];
  logic [31:0] image_buffer [8][DEPTH];
  int          image_count [8];
  int          image_start [8];
  logic [31:0] stream_buffer [8][DEPTH];
  int          stream_count [8];

  function automatic void send(input int id, input logic [31:0] word);
    send_buffer[id][send_count[id] % DEPTH] = word;
    send_count[id]++;
  endfunction

endpackage
