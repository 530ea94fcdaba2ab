module dspc_core_multiplier #(
  parameter int MUL_WIDTH = 32
) (
  input  logic        clk,
  input  logic [31:0] operand_a,
  input  logic [31:0] operand_b,
  input  logic        a_signed,
  input  logic        b_signed,
  input  logic        first_pass,
  input  logic        advance,
  output logic [63:0] product
);

  localparam int PASSES = 32 / MUL_WIDTH;
  localparam int SLICE = MUL_WIDTH;
  localparam int ROWS = SLICE + 2 + (PASSES > 1 ? 2 : 0);

  function automatic int rows_after(int rows);
    return (rows / 3) * 2 + rows % 3;
  endfunction

  function automatic int rows_at_level(int level);
    int rows = ROWS;
    for (int step = 0; step < level; step++) begin
      rows = rows_after(rows);
    end
    return rows;
  endfunction

  function automatic int level_count();
    int rows = ROWS;
    int levels = 0;
    while (rows > 2) begin
      rows = rows_after(rows);
      levels++;
    end
    return levels;
  endfunction

  // rows are sign-extended by inverting their top bit and adding one
  // constant for the whole array, which keeps them 34 bits wide
  function automatic logic [63:0] array_constant();
    logic [63:0] total = (64'd1 << SLICE) - (64'd1 << (32 + SLICE));
    for (int row = 0; row < SLICE; row++) begin
      total = total - (64'd1 << (32 + row));
    end
    return total;
  endfunction

  localparam int LEVELS = level_count();

  logic [32:0]    multiplicand;
  logic [SLICE:0] multiplier;

  assign multiplicand = {a_signed && operand_a[31], operand_a};

  // multiplier slice, signed, high half first when there are two passes
  if (PASSES == 1) begin : g_one_pass
    assign multiplier = {b_signed && operand_b[31], operand_b};
  end else begin : g_two_pass
    assign multiplier = first_pass ? {b_signed && operand_b[31], operand_b[31:16]} : {1'b0, operand_b[15:0]};
  end

  logic [63:0] rows [ROWS];

  // partial products
  for (genvar row = 0; row < SLICE; row++) begin : g_positive_row
    logic [32:0] partial;
    assign partial = multiplier[row] ? multiplicand : 33'b0;
    assign rows[row] = 64'({~partial[32], partial[31:0]}) << row;
  end

  // the sign bit of the slice has negative weight
  logic [32:0] negative_partial;
  assign negative_partial = multiplier[SLICE] ? multiplicand : 33'b0;
  assign rows[SLICE] = 64'({negative_partial[32], ~negative_partial[31:0]}) << SLICE;
  assign rows[SLICE + 1] = array_constant();

  // carry-save reduction
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int COUNT = rows_at_level(level);
    localparam int GROUPS = COUNT / 3;

    logic [63:0] inputs [COUNT];
    logic [63:0] outputs [rows_after(COUNT)];

    for (genvar row = 0; row < COUNT; row++) begin : g_input
      if (level == 0) begin : g_first
        assign inputs[row] = rows[row];
      end else begin : g_next
        assign inputs[row] = g_level[level - 1].outputs[row];
      end
    end

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic [63:0] x;
      logic [63:0] y;
      logic [63:0] z;
      assign x = inputs[3 * group];
      assign y = inputs[3 * group + 1];
      assign z = inputs[3 * group + 2];
      assign outputs[2 * group] = x ^ y ^ z;
      assign outputs[2 * group + 1] = ((x & y) | (x & z) | (y & z)) << 1;
    end

    for (genvar rest = 0; rest < COUNT % 3; rest++) begin : g_pass
      assign outputs[2 * GROUPS + rest] = inputs[3 * GROUPS + rest];
    end
  end

  logic [63:0] tree_sum;
  logic [63:0] tree_carry;

  assign tree_sum = g_level[LEVELS - 1].outputs[0];
  assign tree_carry = g_level[LEVELS - 1].outputs[1];

  // running sum of the first pass
  if (PASSES > 1) begin : g_accumulate
    logic [63:0] pass_sum;
    logic [63:0] pass_carry;

    assign rows[SLICE + 2] = first_pass ? 64'b0 : pass_sum << 16;
    assign rows[SLICE + 3] = first_pass ? 64'b0 : pass_carry << 16;

    always_ff @(posedge clk) begin
      if (first_pass) begin
        pass_sum <= tree_sum;
        pass_carry <= tree_carry;
      end
    end
  end

  // carry-save pair into the memory stage
  logic [63:0] product_sum;
  logic [63:0] product_carry;

  always_ff @(posedge clk) begin
    if (advance) begin
      product_sum <= tree_sum;
      product_carry <= tree_carry;
    end
  end

  assign product = product_sum + product_carry;

endmodule
