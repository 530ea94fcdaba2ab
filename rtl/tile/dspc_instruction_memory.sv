module dspc_instruction_memory (
  input  logic        clk,

  input  logic        fetch_enable,
  input  logic [7:0]  fetch_row,
  output logic [63:0] read_data,

  input  logic        load_enable,
  input  logic        load_write,
  input  logic [7:0]  load_row,
  input  logic [63:0] load_write_data
);

  // the loader only runs while the core is held in reset
  dspc_sram_256x64 u_memory (
    .clk(clk),
    .enable(load_enable || fetch_enable),
    .write(load_enable && load_write),
    .address(load_enable ? load_row : fetch_row),
    .write_data(load_write_data),
    .read_data(read_data)
  );

endmodule
