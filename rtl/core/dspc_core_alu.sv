module dspc_core_alu (
  input  logic [31:0] operand_a,
  input  logic [31:0] operand_b,
  input  logic [3:0]  operation,
  output logic [31:0] result,
  output logic [31:0] sum,
  output logic        equal,
  output logic        less_signed,
  output logic        less_unsigned
);

  localparam logic [3:0] OPERATION_ADD = 4'b0000;
  localparam logic [3:0] OPERATION_SUB = 4'b1000;
  localparam logic [3:0] OPERATION_SLL = 4'b0001;
  localparam logic [3:0] OPERATION_SLT = 4'b0010;
  localparam logic [3:0] OPERATION_SLTU = 4'b0011;
  localparam logic [3:0] OPERATION_XOR = 4'b0100;
  localparam logic [3:0] OPERATION_SRL = 4'b0101;
  localparam logic [3:0] OPERATION_SRA = 4'b1101;
  localparam logic [3:0] OPERATION_OR = 4'b0110;
  localparam logic [3:0] OPERATION_AND = 4'b0111;

  logic [32:0] difference;
  logic [4:0]  shift_amount;

  assign sum = operand_a + operand_b;
  assign difference = {1'b0, operand_a} - {1'b0, operand_b};
  assign shift_amount = operand_b[4:0];

  // comparisons
  assign equal = operand_a == operand_b;
  assign less_unsigned = difference[32];
  assign less_signed = (operand_a[31] != operand_b[31]) ? operand_a[31] : difference[31];

  always_comb begin
    case (operation)
      OPERATION_SUB: result = difference[31:0];
      OPERATION_SLL: result = operand_a << shift_amount;
      OPERATION_SLT: result = {31'b0, less_signed};
      OPERATION_SLTU: result = {31'b0, less_unsigned};
      OPERATION_XOR: result = operand_a ^ operand_b;
      OPERATION_SRL: result = operand_a >> shift_amount;
      OPERATION_SRA: result = $signed(operand_a) >>> shift_amount;
      OPERATION_OR: result = operand_a | operand_b;
      OPERATION_AND: result = operand_a & operand_b;
      OPERATION_ADD: result = sum;
      default: result = sum;
    endcase
  end

endmodule
