module dspc_core_decoder (
  input  logic [31:0] instruction,
  output logic        halt,
  output logic        uses_rs1,
  output logic        uses_rs2,
  output logic        writes_rd,
  output logic        use_immediate,
  output logic [31:0] immediate,
  output logic [3:0]  alu_operation,
  output logic        is_lui,
  output logic        is_auipc,
  output logic        is_jal,
  output logic        is_jalr,
  output logic        is_branch,
  output logic        is_load,
  output logic        is_store,
  output logic        is_multiply,
  output logic        is_divide
);

  localparam logic [6:0] OPCODE_LUI = 7'b0110111;
  localparam logic [6:0] OPCODE_AUIPC = 7'b0010111;
  localparam logic [6:0] OPCODE_JAL = 7'b1101111;
  localparam logic [6:0] OPCODE_JALR = 7'b1100111;
  localparam logic [6:0] OPCODE_BRANCH = 7'b1100011;
  localparam logic [6:0] OPCODE_LOAD = 7'b0000011;
  localparam logic [6:0] OPCODE_STORE = 7'b0100011;
  localparam logic [6:0] OPCODE_OP_IMM = 7'b0010011;
  localparam logic [6:0] OPCODE_OP = 7'b0110011;
  localparam logic [6:0] OPCODE_MISC_MEM = 7'b0001111;

  logic [6:0] opcode;
  logic [2:0] funct3;
  logic [6:0] funct7;

  assign opcode = instruction[6:0];
  assign funct3 = instruction[14:12];
  assign funct7 = instruction[31:25];

  // immediate formats
  logic [31:0] immediate_i;
  logic [31:0] immediate_s;
  logic [31:0] immediate_b;
  logic [31:0] immediate_u;
  logic [31:0] immediate_j;

  assign immediate_i = {{20{instruction[31]}}, instruction[31:20]};
  assign immediate_s = {{20{instruction[31]}}, instruction[31:25], instruction[11:7]};
  assign immediate_b = {{19{instruction[31]}}, instruction[31], instruction[7], instruction[30:25], instruction[11:8], 1'b0};
  assign immediate_u = {instruction[31:12], 12'b0};
  assign immediate_j = {{11{instruction[31]}}, instruction[31], instruction[19:12], instruction[20], instruction[30:21], 1'b0};

  always_comb begin
    halt = 1'b0;
    uses_rs1 = 1'b0;
    uses_rs2 = 1'b0;
    writes_rd = 1'b0;
    use_immediate = 1'b0;
    immediate = immediate_i;
    alu_operation = 4'b0000;
    is_lui = 1'b0;
    is_auipc = 1'b0;
    is_jal = 1'b0;
    is_jalr = 1'b0;
    is_branch = 1'b0;
    is_load = 1'b0;
    is_store = 1'b0;
    is_multiply = 1'b0;
    is_divide = 1'b0;

    case (opcode)
      OPCODE_LUI: begin
        writes_rd = 1'b1;
        immediate = immediate_u;
        is_lui = 1'b1;
      end

      OPCODE_AUIPC: begin
        writes_rd = 1'b1;
        immediate = immediate_u;
        is_auipc = 1'b1;
      end

      OPCODE_JAL: begin
        writes_rd = 1'b1;
        immediate = immediate_j;
        is_jal = 1'b1;
      end

      OPCODE_JALR: begin
        if (funct3 == 3'b000) begin
          uses_rs1 = 1'b1;
          writes_rd = 1'b1;
          use_immediate = 1'b1;
          is_jalr = 1'b1;
        end else begin
          halt = 1'b1;
        end
      end

      OPCODE_BRANCH: begin
        if (funct3[2:1] != 2'b01) begin
          uses_rs1 = 1'b1;
          uses_rs2 = 1'b1;
          immediate = immediate_b;
          is_branch = 1'b1;
        end else begin
          halt = 1'b1;
        end
      end

      OPCODE_LOAD: begin
        if (funct3 == 3'b000 || funct3 == 3'b001 || funct3 == 3'b010 || funct3 == 3'b100 || funct3 == 3'b101) begin
          uses_rs1 = 1'b1;
          writes_rd = 1'b1;
          use_immediate = 1'b1;
          is_load = 1'b1;
        end else begin
          halt = 1'b1;
        end
      end

      OPCODE_STORE: begin
        if (funct3 == 3'b000 || funct3 == 3'b001 || funct3 == 3'b010) begin
          uses_rs1 = 1'b1;
          uses_rs2 = 1'b1;
          use_immediate = 1'b1;
          immediate = immediate_s;
          is_store = 1'b1;
        end else begin
          halt = 1'b1;
        end
      end

      OPCODE_OP_IMM: begin
        if (funct3 == 3'b001 && funct7 != 7'b0000000) begin
          halt = 1'b1;
        end else if (funct3 == 3'b101 && funct7 != 7'b0000000 && funct7 != 7'b0100000) begin
          halt = 1'b1;
        end else begin
          uses_rs1 = 1'b1;
          writes_rd = 1'b1;
          use_immediate = 1'b1;
          alu_operation = {funct3 == 3'b101 && funct7[5], funct3};
        end
      end

      OPCODE_OP: begin
        if (funct7 == 7'b0000001) begin
          uses_rs1 = 1'b1;
          uses_rs2 = 1'b1;
          writes_rd = 1'b1;
          is_multiply = !funct3[2];
          is_divide = funct3[2];
        end else if (funct7 == 7'b0000000 || (funct7 == 7'b0100000 && (funct3 == 3'b000 || funct3 == 3'b101))) begin
          uses_rs1 = 1'b1;
          uses_rs2 = 1'b1;
          writes_rd = 1'b1;
          alu_operation = {funct7[5], funct3};
        end else begin
          halt = 1'b1;
        end
      end

      // fence and fence.i retire as no-ops
      OPCODE_MISC_MEM: begin
        halt = funct3[2:1] != 2'b00;
      end

      // ecall, ebreak, csr and anything unknown
      default: begin
        halt = 1'b1;
      end
    endcase
  end

endmodule
