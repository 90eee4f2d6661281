// Lane address generators, hazard checks and element issue.
module lane_issue
  import sarangi_pkg::*;
#(
  parameter int LANE = 0,
  parameter int QUEUE_DEPTH = 6
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 start,
  // Each unit reads only its own fields of the context.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0]         ctx,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0]           part_id,

  output logic [1:0]           read_req,
  output logic [1:0][9:0]      read_addr,
  input  logic [1:0]           read_grant,

  input  logic                 lane_write,
  input  logic [3:0]           lane_index,
  input  logic                 unit_write,
  input  logic [3:0]           unit_index,
  input  logic                 queue_pop,
  input  logic                 unit_credit,

  output logic [1:0]           fill,
  output logic [1:0][1:0]      fill_bank,
  output logic                 elem_valid,
  output logic [1:0]           elem_odd,
  output logic [3:0]           elem_reg,
  output logic                 elem_first,
  output logic                 elem_group_end,
  output logic                 elem_last,
  output logic [3:0]           elem_dest,
  output logic                 elem_write_rf,

  output logic                 idle
);

  // CONTEXT FIELDS
  logic [2:0] op;
  logic       op_mac;
  logic       op_unit;
  logic       use_b;
  logic       stream_a;
  logic       stream_b;
  logic       reads_rf;
  logic       to_rf;
  logic       to_stream;
  logic       reg_step;
  logic [4:0] group;
  logic [9:0] lane_offset;
  logic [9:0] a_start;
  logic [9:0] b_start;

  assign op = ctx[CTX_OP_LSB +: 3];
  assign op_mac = (op == OP_MUL) || (op == OP_ABS2) || (op == OP_MOVE);
  assign op_unit = (op == OP_RECIP) || (op == OP_RSQRT);
  assign use_b = op == OP_MUL;
  assign stream_a = !ctx[CTX_SRC_A];
  assign stream_b = use_b && !ctx[CTX_SRC_B];
  assign reads_rf = ctx[CTX_SRC_A] || (use_b && ctx[CTX_SRC_B]);
  assign to_rf = op_unit || (op_mac && ctx[CTX_DST]);
  assign to_stream = op_mac && !ctx[CTX_DST];
  assign reg_step = ctx[CTX_REG_STEP];
  assign group = ctx[CTX_GROUP_LSB +: 5];
  assign lane_offset = 10'(LANE) * 10'(ctx[CTX_LANE_OFF_LSB +: 5]);
  assign a_start = ctx[CTX_A_BASE_LSB +: 10] + lane_offset;
  assign b_start = ctx[CTX_B_BASE_LSB +: 10] + lane_offset;

  // STATE
  logic             running_q;
  logic [9:0]       left_q;
  logic [10:0]      addr_a_q;       // sample addresses
  logic [10:0]      addr_b_q;
  logic [3:0]       reg_src_q;
  logic [3:0]       reg_dst_q;
  logic [4:0]       group_pos_q;
  logic             result_odd_q;
  logic [1:0][9:0]  tag_q;          // word held in each stream buffer
  logic [1:0]       tag_valid_q;
  logic [15:0]      pending_q;
  logic [2:0]       reserved_q;     // result queue slots taken by issued words
  logic [2:0]       credits_q;

  // HAZARDS
  logic       last;
  logic       group_end;
  logic       writes_rf;
  logic       ends_word;
  logic [1:0] need;
  logic       rf_wait;
  logic       queue_wait;
  logic       credit_wait;
  logic       ready;
  logic       same_bank;
  logic       issue;
  logic [15:0] clear_mask;
  logic [15:0] set_mask;

  assign last = left_q == 10'd1;
  assign group_end = op_unit || (group_pos_q == group) || last;
  assign writes_rf = to_rf && group_end;
  assign ends_word = to_stream && group_end && (result_odd_q || last);
  assign need[0] = stream_a && !(tag_valid_q[0] && (tag_q[0] == addr_a_q[10:1]));
  assign need[1] = stream_b && !(tag_valid_q[1] && (tag_q[1] == addr_b_q[10:1]));
  assign rf_wait = (reads_rf && pending_q[reg_src_q]) || (writes_rf && pending_q[reg_dst_q]);
  assign queue_wait = ends_word && (reserved_q == 3'(QUEUE_DEPTH));
  assign credit_wait = op_unit && (credits_q == 3'd0);
  assign ready = running_q && !rf_wait && !queue_wait && !credit_wait;
  assign same_bank = addr_a_q[10:9] == addr_b_q[10:9];

  // Two streams in one bank are read on successive cycles, A first.
  assign read_req[0] = ready && need[0];
  assign read_req[1] = ready && need[1] && !(need[0] && same_bank);
  assign read_addr[0] = addr_a_q[10:1];
  assign read_addr[1] = addr_b_q[10:1];
  assign issue = ready && (!need[0] || read_grant[0]) && (!need[1] || read_grant[1]);

  always_comb begin
    clear_mask = '0;
    set_mask = '0;
    if (lane_write)
      clear_mask[lane_index] = 1'b1;
    if (unit_write)
      clear_mask[unit_index] = 1'b1;
    if (issue && writes_rf)
      set_mask[reg_dst_q] = 1'b1;
  end

  // CONTROL REGISTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      running_q <= 1'b0;
      tag_valid_q <= 2'b00;
      pending_q <= '0;
      reserved_q <= 3'd0;
      credits_q <= 3'(SU_QUEUE_DEPTH);
      elem_valid <= 1'b0;
      fill <= 2'b00;
    end else begin
      if (start)
        running_q <= ctx[CTX_PART_MASK_LSB + int'(part_id)] && (op_mac || op_unit) && (ctx[CTX_COUNT_LSB +: 10] != 10'd0);
      else if (issue && last)
        running_q <= 1'b0;
      for (int s = 0; s < 2; s++) begin
        if (start)
          tag_valid_q[s] <= 1'b0;
        else if (read_grant[s])
          tag_valid_q[s] <= 1'b1;
      end
      pending_q <= (pending_q & ~clear_mask) | set_mask;
      reserved_q <= reserved_q + 3'(issue && ends_word) - 3'(queue_pop);
      credits_q <= credits_q - 3'(issue && op_unit) + 3'(unit_credit);
      elem_valid <= issue;
      fill <= read_grant;
    end
  end

  // ADDRESS GENERATORS
  always_ff @(posedge clk) begin
    if (start) begin
      left_q <= ctx[CTX_COUNT_LSB +: 10];
      addr_a_q <= {a_start, 1'b0};
      addr_b_q <= {b_start, 1'b0};
      reg_src_q <= ctx[CTX_REG_S_LSB +: 4];
      reg_dst_q <= ctx[CTX_REG_D_LSB +: 4];
      group_pos_q <= 5'd0;
      result_odd_q <= 1'b0;
    end else if (issue) begin
      left_q <= left_q - 10'd1;
      addr_a_q <= addr_a_q + 11'(ctx[CTX_A_STRIDE_LSB +: 4]);
      addr_b_q <= addr_b_q + 11'(ctx[CTX_B_STRIDE_LSB +: 4]);
      reg_src_q <= reg_src_q + 4'(reg_step);
      if (group_end)
        reg_dst_q <= reg_dst_q + 4'(reg_step);
      group_pos_q <= group_end ? 5'd0 : group_pos_q + 5'd1;
      if (to_stream && group_end)
        result_odd_q <= !result_odd_q;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (read_grant[s])
        tag_q[s] <= read_addr[s];
    end
  end

  // ELEMENT TO THE OPERAND STAGE
  always_ff @(posedge clk) begin
    fill_bank[0] <= addr_a_q[10:9];
    fill_bank[1] <= addr_b_q[10:9];
    elem_odd[0] <= addr_a_q[0];
    elem_odd[1] <= addr_b_q[0];
    elem_reg <= reg_src_q;
    elem_first <= group_pos_q == 5'd0;
    elem_group_end <= group_end;
    elem_last <= last;
    elem_dest <= reg_dst_q;
    elem_write_rf <= writes_rf;
  end

  assign idle = !running_q && (pending_q == 16'd0) && (reserved_q == 3'd0);

endmodule
