module dspc_data_memory (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [11:0] address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data,

  output logic        status_read,
  input  logic [31:0] status_read_data
);

  // two banks interleaved on address bit 2, status above 0x800
  logic [1:0]  bank_enable;
  logic [31:0] bank_read_data [2];

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    assign bank_enable[bank] = enable && !address[11] && address[2] == bank[0];

    dspc_sram_256x32 u_bank (
      .clk(clk),
      .enable(bank_enable[bank]),
      .write(write),
      .address(address[10:3]),
      .write_data(write_data),
      .read_data(bank_read_data[bank])
    );
  end

  assign status_read = enable && !write && address[11];

  // read data source, one cycle behind the request
  logic read_status;
  logic read_bank;

  always_ff @(posedge clk) begin
    if (enable && !write) begin
      read_status <= address[11];
      read_bank <= address[2];
    end
  end

  assign read_data = read_status ? status_read_data : bank_read_data[read_bank];

endmodule
