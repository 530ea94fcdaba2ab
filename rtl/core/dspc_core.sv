module dspc_core #(
  parameter int MUL_WIDTH = 32
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_mode,
  output logic        imem_enable,
  output logic [7:0]  imem_row,
  input  logic [63:0] imem_data,
  output logic        dmem_enable,
  output logic        dmem_write,
  output logic [11:0] dmem_address,
  output logic [31:0] dmem_write_data,
  input  logic [31:0] dmem_read_data,
  input  logic [1:0]  net_ready,
  input  logic [31:0] net1_head,
  input  logic [31:0] net2_head,
  output logic [1:0]  net_pop,
  output logic [1:0]  net_push,
  output logic [31:0] net_push_data,
  input  logic [1:0]  net_push_stall,
  output logic        halted
);

  localparam int PASSES = 32 / MUL_WIDTH;

  // operand sources, one-hot
  localparam int SOURCE_STORED = 0;
  localparam int SOURCE_MEMORY = 1;
  localparam int SOURCE_WRITEBACK = 2;
  localparam int SOURCE_NET1 = 3;
  localparam int SOURCE_NET2 = 4;
  localparam logic [4:0] SELECT_STORED = 5'b00001;

  localparam logic [2:0] SIZE_BYTE = 3'b000;
  localparam logic [2:0] SIZE_HALF = 3'b001;
  localparam logic [2:0] SIZE_BYTE_UNSIGNED = 3'b100;
  localparam logic [2:0] SIZE_HALF_UNSIGNED = 3'b101;

  logic freeze;
  logic execute_advance;
  logic execute_accept;
  logic load_use;
  logic redirect;
  logic [10:2] redirect_target;

  logic        execute_valid;
  logic [4:0]  execute_rd;
  logic        execute_writes_register;
  logic        execute_late;
  logic        memory_valid;
  logic [4:0]  memory_rd;
  logic        memory_writes_register;
  logic [31:0] memory_result;
  logic        writeback_valid;
  logic [31:0] writeback_result;

  // fetch
  logic        decode_valid;
  logic [10:2] decode_pc;
  logic        fetch_stopped;
  logic        decode_hold;
  logic        issue;
  logic        issue_halt;
  logic [10:2] fetch_pc;

  // a held instruction is read again from its row, because the memory
  // output is only valid in the cycle after a read
  always_comb begin
    if (redirect) begin
      fetch_pc = redirect_target;
    end else if (!decode_valid) begin
      fetch_pc = 9'd0;
    end else if (decode_hold) begin
      fetch_pc = decode_pc;
    end else begin
      fetch_pc = decode_pc + 9'd1;
    end
  end

  assign imem_enable = !rst && !fetch_stopped;
  assign imem_row = fetch_pc[10:3];

  always_ff @(posedge clk) begin
    if (rst) begin
      decode_valid <= 1'b0;
      decode_pc <= 9'd0;
      fetch_stopped <= 1'b0;
    end else begin
      decode_valid <= !fetch_stopped && !issue_halt;
      decode_pc <= fetch_pc;
      if (issue_halt) begin
        fetch_stopped <= 1'b1;
      end
    end
  end

  // decode
  logic [31:0] instruction;
  logic [4:0]  rs1;
  logic [4:0]  rs2;
  logic [4:0]  rd;

  assign instruction = decode_pc[2] ? imem_data[63:32] : imem_data[31:0];
  assign rs1 = instruction[19:15];
  assign rs2 = instruction[24:20];
  assign rd = instruction[11:7];

  logic        decode_halt;
  logic        decode_uses_rs1;
  logic        decode_uses_rs2;
  logic        decode_writes_rd;
  logic        decode_use_immediate;
  logic [31:0] decode_immediate;
  logic [3:0]  decode_alu_operation;
  logic        decode_lui;
  logic        decode_auipc;
  logic        decode_jal;
  logic        decode_jalr;
  logic        decode_branch;
  logic        decode_load;
  logic        decode_store;
  logic        decode_multiply;
  logic        decode_divide;

  dspc_core_decoder u_decoder (
    .instruction(instruction),
    .halt(decode_halt),
    .uses_rs1(decode_uses_rs1),
    .uses_rs2(decode_uses_rs2),
    .writes_rd(decode_writes_rd),
    .use_immediate(decode_use_immediate),
    .immediate(decode_immediate),
    .alu_operation(decode_alu_operation),
    .is_lui(decode_lui),
    .is_auipc(decode_auipc),
    .is_jal(decode_jal),
    .is_jalr(decode_jalr),
    .is_branch(decode_branch),
    .is_load(decode_load),
    .is_store(decode_store),
    .is_multiply(decode_multiply),
    .is_divide(decode_divide)
  );

  // register file
  logic        writeback_writes_register;
  logic [4:0]  writeback_rd;
  logic [31:0] register_a;
  logic [31:0] register_b;

  dspc_core_regfile u_regfile (
    .clk(clk),
    .rst(rst),
    .test_mode(test_mode),
    .write_enable(writeback_valid && writeback_writes_register),
    .write_address(writeback_rd),
    .write_data(writeback_result),
    .read_address_a(rs1),
    .read_address_b(rs2),
    .read_data_a(register_a),
    .read_data_b(register_b)
  );

  // destination and network ports
  logic       decode_writes_register;
  logic [1:0] decode_push;
  logic [1:0] decode_pop;

  assign decode_writes_register = decode_writes_rd && rd != 5'd0 && rd < 5'd30;
  assign decode_push[0] = decode_writes_rd && rd == 5'd30;
  assign decode_push[1] = decode_writes_rd && rd == 5'd31;
  assign decode_pop[0] = (decode_uses_rs1 && rs1 == 5'd30) || (decode_uses_rs2 && rs2 == 5'd30);
  assign decode_pop[1] = (decode_uses_rs1 && rs1 == 5'd31) || (decode_uses_rs2 && rs2 == 5'd31);

  // forwarding is chosen here for the stage that each producer will be in
  // when this instruction reaches execute
  logic rs1_from_execute;
  logic rs1_from_memory;
  logic rs2_from_execute;
  logic rs2_from_memory;
  logic [4:0] select_rs1;
  logic [4:0] select_rs2;

  assign rs1_from_execute = decode_uses_rs1 && execute_valid && execute_writes_register && execute_rd == rs1;
  assign rs1_from_memory = decode_uses_rs1 && memory_valid && memory_writes_register && memory_rd == rs1;
  assign rs2_from_execute = decode_uses_rs2 && execute_valid && execute_writes_register && execute_rd == rs2;
  assign rs2_from_memory = decode_uses_rs2 && memory_valid && memory_writes_register && memory_rd == rs2;

  always_comb begin
    select_rs1 = 5'b0;
    if (decode_uses_rs1 && rs1 == 5'd30) begin
      select_rs1[SOURCE_NET1] = 1'b1;
    end else if (decode_uses_rs1 && rs1 == 5'd31) begin
      select_rs1[SOURCE_NET2] = 1'b1;
    end else if (rs1_from_execute) begin
      select_rs1[SOURCE_MEMORY] = 1'b1;
    end else if (rs1_from_memory) begin
      select_rs1[SOURCE_WRITEBACK] = 1'b1;
    end else begin
      select_rs1[SOURCE_STORED] = 1'b1;
    end

    select_rs2 = 5'b0;
    if (decode_uses_rs2 && rs2 == 5'd30) begin
      select_rs2[SOURCE_NET1] = 1'b1;
    end else if (decode_uses_rs2 && rs2 == 5'd31) begin
      select_rs2[SOURCE_NET2] = 1'b1;
    end else if (rs2_from_execute) begin
      select_rs2[SOURCE_MEMORY] = 1'b1;
    end else if (rs2_from_memory) begin
      select_rs2[SOURCE_WRITEBACK] = 1'b1;
    end else begin
      select_rs2[SOURCE_STORED] = 1'b1;
    end
  end

  // loads and multiplies forward only from writeback
  assign load_use = (rs1_from_execute || rs2_from_execute) && execute_late;

  // results known in decode
  logic [10:2] decode_link;
  logic [10:2] decode_target;
  logic [31:0] decode_constant;

  assign decode_link = decode_pc + 9'd1;
  assign decode_target = decode_pc + decode_immediate[10:2];

  always_comb begin
    if (decode_lui) begin
      decode_constant = decode_immediate;
    end else if (decode_auipc) begin
      decode_constant = {decode_immediate[31:12], 1'b0, decode_pc, 2'b00};
    end else begin
      decode_constant = {21'b0, decode_link, 2'b00};
    end
  end

  assign decode_hold = !execute_accept || load_use;
  assign issue = decode_valid && !decode_hold && !redirect;
  assign issue_halt = issue && decode_halt;

  // execute registers
  logic [31:0] execute_stored_a;
  logic [31:0] execute_stored_b;
  logic [31:0] execute_stored_data;
  logic [4:0]  execute_select_a;
  logic [4:0]  execute_select_b;
  logic [4:0]  execute_select_data;
  logic [3:0]  execute_alu_operation;
  logic [2:0]  execute_funct3;
  logic [31:0] execute_constant;
  logic        execute_use_constant;
  logic [10:2] execute_target;
  logic        execute_jal;
  logic        execute_jalr;
  logic        execute_branch;
  logic        execute_load;
  logic        execute_store;
  logic        execute_multiply;
  logic        execute_divide;
  logic        execute_halt;
  logic [1:0]  execute_push;
  logic [1:0]  execute_pop;

  logic [31:0] operand_a;
  logic [31:0] operand_b;
  logic [31:0] store_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      execute_valid <= 1'b0;
    end else if (execute_accept) begin
      execute_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (execute_accept) begin
      execute_stored_a <= register_a;
      execute_stored_b <= decode_use_immediate ? decode_immediate : register_b;
      execute_stored_data <= register_b;
      execute_select_a <= select_rs1;
      execute_select_b <= decode_use_immediate ? SELECT_STORED : select_rs2;
      execute_select_data <= select_rs2;
      execute_alu_operation <= decode_alu_operation;
      execute_funct3 <= instruction[14:12];
      execute_constant <= decode_constant;
      execute_use_constant <= decode_lui || decode_auipc || decode_jal || decode_jalr;
      execute_target <= decode_target;
      execute_jal <= decode_jal;
      execute_jalr <= decode_jalr;
      execute_branch <= decode_branch;
      execute_load <= decode_load;
      execute_store <= decode_store;
      execute_multiply <= decode_multiply;
      execute_divide <= decode_divide;
      execute_halt <= decode_halt;
      execute_rd <= rd;
      execute_writes_register <= decode_writes_register;
      execute_late <= decode_load || decode_multiply;
      execute_push <= decode_push;
      execute_pop <= decode_pop;
    end else begin
      // a waiting instruction keeps what it forwarded, as the producers
      // move on without it
      if (execute_select_a[SOURCE_MEMORY] || execute_select_a[SOURCE_WRITEBACK]) begin
        execute_stored_a <= operand_a;
        execute_select_a <= SELECT_STORED;
      end
      if (execute_select_b[SOURCE_MEMORY] || execute_select_b[SOURCE_WRITEBACK]) begin
        execute_stored_b <= operand_b;
        execute_select_b <= SELECT_STORED;
      end
      if (execute_select_data[SOURCE_MEMORY] || execute_select_data[SOURCE_WRITEBACK]) begin
        execute_stored_data <= store_data;
        execute_select_data <= SELECT_STORED;
      end
    end
  end

  // operand forwarding
  function automatic logic [31:0] forward(
    input logic [4:0]  select,
    input logic [31:0] stored,
    input logic [31:0] from_memory,
    input logic [31:0] from_writeback,
    input logic [31:0] from_net1,
    input logic [31:0] from_net2
  );
    return ({32{select[SOURCE_STORED]}} & stored)
         | ({32{select[SOURCE_MEMORY]}} & from_memory)
         | ({32{select[SOURCE_WRITEBACK]}} & from_writeback)
         | ({32{select[SOURCE_NET1]}} & from_net1)
         | ({32{select[SOURCE_NET2]}} & from_net2);
  endfunction

  assign operand_a = forward(execute_select_a, execute_stored_a, memory_result, writeback_result, net1_head, net2_head);
  assign operand_b = forward(execute_select_b, execute_stored_b, memory_result, writeback_result, net1_head, net2_head);
  assign store_data = forward(execute_select_data, execute_stored_data, memory_result, writeback_result, net1_head, net2_head);

  // execute
  logic [31:0] alu_result;
  logic [31:0] sum;
  logic        equal;
  logic        less_signed;
  logic        less_unsigned;

  dspc_core_alu u_alu (
    .operand_a(operand_a),
    .operand_b(operand_b),
    .operation(execute_alu_operation),
    .result(alu_result),
    .sum(sum),
    .equal(equal),
    .less_signed(less_signed),
    .less_unsigned(less_unsigned)
  );

  logic condition;
  logic taken;

  always_comb begin
    case (execute_funct3)
      3'b000: condition = equal;
      3'b001: condition = !equal;
      3'b100: condition = less_signed;
      3'b101: condition = !less_signed;
      3'b110: condition = less_unsigned;
      default: condition = !less_unsigned;
    endcase
  end

  assign taken = execute_jal || execute_jalr || (execute_branch && condition);
  assign redirect = execute_advance && taken;
  assign redirect_target = execute_jalr ? sum[10:2] : execute_target;

  // stalls in execute
  logic network_wait;
  logic memory_conflict;
  logic divide_wait;
  logic multiply_wait;
  logic memory_merge_pending;
  logic divider_done;
  logic [31:0] divider_result;
  logic multiply_first_done;

  assign network_wait = (execute_pop[0] && !net_ready[0]) || (execute_pop[1] && !net_ready[1]);
  assign memory_conflict = (execute_load || execute_store) && memory_merge_pending;
  assign divide_wait = execute_divide && !divider_done;
  assign multiply_wait = PASSES > 1 && execute_multiply && !multiply_first_done;

  assign execute_advance = execute_valid && !freeze && !network_wait && !memory_conflict && !divide_wait && !multiply_wait;
  assign execute_accept = !freeze && (!execute_valid || execute_advance);

  assign net_pop = {2{execute_advance && !rst}} & execute_pop;

  // divider
  dspc_core_divider u_divider (
    .clk(clk),
    .rst(rst),
    .start(execute_valid && execute_divide && !network_wait),
    .consume(execute_advance),
    .dividend(operand_a),
    .divisor(operand_b),
    .is_signed(!execute_funct3[0]),
    .want_remainder(execute_funct3[1]),
    .done(divider_done),
    .result(divider_result)
  );

  // multiplier
  logic        multiply_first_pass;
  logic [63:0] product;

  always_ff @(posedge clk) begin
    if (rst || execute_advance) begin
      multiply_first_done <= 1'b0;
    end else if (execute_valid && execute_multiply && !network_wait) begin
      multiply_first_done <= 1'b1;
    end
  end

  assign multiply_first_pass = !multiply_first_done;

  dspc_core_multiplier #(
    .MUL_WIDTH(MUL_WIDTH)
  ) u_multiplier (
    .clk(clk),
    .operand_a(operand_a),
    .operand_b(operand_b),
    .a_signed(execute_funct3[1:0] != 2'b11),
    .b_signed(execute_funct3[1:0] == 2'b01),
    .first_pass(multiply_first_pass),
    .advance(execute_advance && execute_multiply),
    .product(product)
  );

  logic [31:0] execute_result;

  always_comb begin
    if (execute_use_constant) begin
      execute_result = execute_constant;
    end else if (execute_divide) begin
      execute_result = divider_result;
    end else begin
      execute_result = alu_result;
    end
  end

  // store lanes
  logic [31:0] store_lanes;
  logic [3:0]  store_mask;
  logic        store_partial;

  assign store_partial = execute_funct3[1:0] != 2'b10;

  always_comb begin
    if (execute_funct3[1:0] == 2'b00) begin
      store_lanes = {4{store_data[7:0]}};
      store_mask = 4'b0001 << sum[1:0];
    end else begin
      store_lanes = {2{store_data[15:0]}};
      store_mask = sum[1] ? 4'b1100 : 4'b0011;
    end
  end

  // memory registers
  logic [11:0] memory_address;
  logic [2:0]  memory_funct3;
  logic        memory_load;
  logic        memory_multiply;
  logic        memory_halt;
  logic [1:0]  memory_push;
  logic [31:0] memory_store_lanes;
  logic [3:0]  memory_store_mask;

  always_ff @(posedge clk) begin
    if (rst) begin
      memory_valid <= 1'b0;
    end else if (!freeze) begin
      memory_valid <= execute_advance;
    end
  end

  // a partial store writes in its first memory cycle only, even when
  // writeback holds it there
  always_ff @(posedge clk) begin
    if (rst) begin
      memory_merge_pending <= 1'b0;
    end else begin
      memory_merge_pending <= execute_advance && execute_store && store_partial;
    end
  end

  always_ff @(posedge clk) begin
    if (!freeze) begin
      memory_result <= execute_result;
      memory_rd <= execute_rd;
      memory_writes_register <= execute_writes_register;
      memory_address <= sum[11:0];
      memory_funct3 <= execute_funct3;
      memory_load <= execute_load;
      memory_multiply <= execute_multiply;
      memory_halt <= execute_halt;
      memory_push <= execute_push;
      memory_store_lanes <= store_lanes;
      memory_store_mask <= store_mask;
    end
  end

  // data memory port
  logic        reread;
  logic [31:0] merged;

  // a load held by writeback reads its word again every cycle, to have
  // valid data in the cycle it moves on
  assign reread = freeze && memory_valid && memory_load;

  for (genvar lane = 0; lane < 4; lane++) begin : g_merge
    assign merged[8 * lane +: 8] = memory_store_mask[lane] ? memory_store_lanes[8 * lane +: 8] : dmem_read_data[8 * lane +: 8];
  end

  always_comb begin
    if (memory_merge_pending || reread) begin
      dmem_enable = !rst;
      dmem_write = memory_merge_pending;
      dmem_address = memory_address;
    end else begin
      dmem_enable = !rst && execute_advance && (execute_load || execute_store);
      dmem_write = execute_store && !store_partial;
      dmem_address = sum[11:0];
    end
  end

  assign dmem_write_data = memory_merge_pending ? merged : store_data;

  // load alignment
  logic [31:0] load_data;
  logic [7:0]  load_byte;
  logic [15:0] load_half;

  assign load_byte = dmem_read_data[8 * memory_address[1:0] +: 8];
  assign load_half = memory_address[1] ? dmem_read_data[31:16] : dmem_read_data[15:0];

  always_comb begin
    case (memory_funct3)
      SIZE_BYTE: load_data = {{24{load_byte[7]}}, load_byte};
      SIZE_HALF: load_data = {{16{load_half[15]}}, load_half};
      SIZE_BYTE_UNSIGNED: load_data = {24'b0, load_byte};
      SIZE_HALF_UNSIGNED: load_data = {16'b0, load_half};
      default: load_data = dmem_read_data;
    endcase
  end

  // writeback registers
  logic [1:0] writeback_push;
  logic       writeback_halt;

  always_ff @(posedge clk) begin
    if (rst) begin
      writeback_valid <= 1'b0;
      writeback_push <= 2'b0;
    end else if (!freeze) begin
      writeback_valid <= memory_valid;
      writeback_push <= memory_valid ? memory_push : 2'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!freeze) begin
      writeback_rd <= memory_rd;
      writeback_writes_register <= memory_writes_register;
      writeback_halt <= memory_halt;
      if (memory_load) begin
        writeback_result <= load_data;
      end else if (memory_multiply) begin
        writeback_result <= memory_funct3[1:0] == 2'b00 ? product[31:0] : product[63:32];
      end else begin
        writeback_result <= memory_result;
      end
    end
  end

  // writeback holds every stage while a push waits
  assign freeze = |(writeback_push & net_push_stall);
  assign net_push = {2{!rst}} & writeback_push & ~net_push_stall;
  assign net_push_data = writeback_result;

  always_ff @(posedge clk) begin
    if (rst) begin
      halted <= 1'b0;
    end else if (writeback_valid && writeback_halt) begin
      halted <= 1'b1;
    end
  end

endmodule
