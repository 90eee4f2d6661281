// One complex MAC lane: issue, operand stage, MAC pipeline, register file and result path.
module lane
  import sarangi_pkg::*;
#(
  parameter int LANE = 0,
  parameter int QUEUE_DEPTH = 6
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             start,
  // Each unit reads only its own fields of the context.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0]     ctx,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0]       part_id,
  input  logic [3:0]       lane_id,

  output logic [1:0]       read_req,
  output logic [1:0][9:0]  read_addr,
  input  logic [1:0]       read_grant,
  input  logic [3:0][63:0] bank_rdata,

  output logic             result_req,
  output logic [9:0]       result_addr,
  output logic [63:0]      result_data,
  input  logic             result_grant,

  output logic             su_req_valid,
  output logic             su_req_op,
  output logic             su_req_invalid,
  output logic [15:0]      su_req_mant,
  output logic [4:0]       su_req_exp,
  output logic [3:0]       su_req_dest,
  input  logic             su_credit,
  input  logic [1:0]       su_rsp_valid,
  input  logic [1:0][3:0]  su_rsp_lane,
  input  logic [1:0][3:0]  su_rsp_dest,
  input  logic [1:0][21:0] su_rsp_data,

  output logic             idle
);

  logic [2:0] op;
  logic       op_mac;
  logic       op_unit;

  assign op = ctx[CTX_OP_LSB +: 3];
  assign op_mac = (op == OP_MUL) || (op == OP_ABS2) || (op == OP_MOVE);
  assign op_unit = (op == OP_RECIP) || (op == OP_RSQRT);

  // ISSUE
  logic [1:0]      fill;
  logic [1:0][1:0] fill_bank;
  logic            elem_valid;
  logic [1:0]      elem_odd;
  logic [3:0]      elem_reg;
  logic            elem_first;
  logic            elem_group_end;
  logic            elem_last;
  logic [3:0]      elem_dest;
  logic            elem_write_rf;
  logic            lane_write;
  logic [3:0]      lane_index;
  logic [31:0]     lane_data;
  logic            unit_write;
  logic [3:0]      unit_index;
  logic [31:0]     unit_data;

  lane_issue #(
    .LANE        (LANE),
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_issue (
    .clk            (clk),
    .reset          (reset),
    .start          (start),
    .ctx            (ctx),
    .part_id        (part_id),
    .read_req       (read_req),
    .read_addr      (read_addr),
    .read_grant     (read_grant),
    .lane_write     (lane_write),
    .lane_index     (lane_index),
    .unit_write     (unit_write),
    .unit_index     (unit_index),
    .queue_pop      (result_grant),
    .unit_credit    (su_credit),
    .fill           (fill),
    .fill_bank      (fill_bank),
    .elem_valid     (elem_valid),
    .elem_odd       (elem_odd),
    .elem_reg       (elem_reg),
    .elem_first     (elem_first),
    .elem_group_end (elem_group_end),
    .elem_last      (elem_last),
    .elem_dest      (elem_dest),
    .elem_write_rf  (elem_write_rf),
    .idle           (idle)
  );

  // WORD BUFFERS
  // A granted read refills its stream's buffer even when the element waits
  // for another stream, so the word is not read twice.
  logic [1:0][63:0] word;
  logic [1:0][63:0] buffer_q;
  logic [1:0][31:0] sample;

  for (genvar s = 0; s < 2; s++) begin : g_stream
    logic buffer_clk;

    assign word[s] = fill[s] ? bank_rdata[fill_bank[s]] : buffer_q[s];
    assign sample[s] = elem_odd[s] ? word[s][63:32] : word[s][31:0];

    clock_gate u_gate (
      .clk     (clk),
      .en      (fill[s]),
      .test_en (scan_en),
      .gclk    (buffer_clk)
    );

    always_ff @(posedge buffer_clk) begin
      buffer_q[s] <= word[s];
    end
  end

  // OPERAND REGISTER
  logic [31:0] rf_data;
  logic        operand_valid_q;
  logic [31:0] operand_a_q;
  logic [31:0] operand_b_q;
  logic        operand_first_q;
  logic        operand_group_end_q;
  logic        operand_last_q;
  logic [3:0]  operand_dest_q;
  logic        operand_write_rf_q;
  logic        operand_clk;

  lane_regfile u_regfile (
    .clk        (clk),
    .scan_en    (scan_en),
    .read_index (elem_reg),
    .read_data  (rf_data),
    .lane_write (lane_write),
    .lane_index (lane_index),
    .lane_data  (lane_data),
    .unit_write (unit_write),
    .unit_index (unit_index),
    .unit_data  (unit_data)
  );

  // CONJUGATE AND ROTATE
  // Negation saturates, so a conjugate followed by a negating rotation turns
  // -32768 into -32767 and the double negation is formed directly. This sits
  // ahead of the operand register to keep the multiplier stage short.
  function automatic logic [15:0] negate(input logic [15:0] value);
    return (value == 16'h8000) ? 16'h7fff : 16'(~value + 16'd1);
  endfunction

  logic [31:0] operand_a;
  logic [31:0] operand_b;
  logic [15:0] a_real;
  logic [15:0] a_imag;
  logic [15:0] a_imag_conj;
  logic [15:0] a_real_neg;
  logic [15:0] a_imag_conj_neg;
  logic [15:0] b_imag;
  logic [31:0] a_value;
  logic [31:0] b_value;

  assign operand_a = ctx[CTX_SRC_A] ? rf_data : sample[0];
  assign operand_b = ctx[CTX_SRC_B] ? rf_data : sample[1];
  assign a_real = operand_a[15:0];
  assign a_imag = operand_a[31:16];
  assign a_real_neg = negate(a_real);
  assign a_imag_conj = ctx[CTX_CONJ_A] ? negate(a_imag) : a_imag;
  assign a_imag_conj_neg = !ctx[CTX_CONJ_A] ? negate(a_imag)
                         : (a_imag == 16'h8000) ? 16'h8001 : a_imag;
  assign b_imag = ctx[CTX_CONJ_B] ? negate(operand_b[31:16]) : operand_b[31:16];
  assign b_value = {b_imag, operand_b[15:0]};

  always_comb begin
    case (ctx[CTX_ROT_A_LSB +: 2])
      2'd0:    a_value = {a_imag_conj, a_real};
      2'd1:    a_value = {a_real, a_imag_conj_neg};
      2'd2:    a_value = {a_imag_conj_neg, a_real_neg};
      default: a_value = {a_real_neg, a_imag_conj};
    endcase
  end

  clock_gate u_operand_gate (
    .clk     (clk),
    .en      (elem_valid),
    .test_en (scan_en),
    .gclk    (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    operand_a_q <= a_value;
    operand_b_q <= b_value;
    operand_first_q <= elem_first;
    operand_group_end_q <= elem_group_end;
    operand_last_q <= elem_last;
    operand_dest_q <= elem_dest;
    operand_write_rf_q <= elem_write_rf;
  end

  always_ff @(posedge clk) begin
    if (reset)
      operand_valid_q <= 1'b0;
    else
      operand_valid_q <= elem_valid;
  end

  // MAC PIPELINE
  logic        mac_valid;
  logic        mac_last;
  logic        mac_write_rf;
  logic [3:0]  mac_dest;

  lane_mac u_mac (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .ctx          (ctx),
    .in_valid     (operand_valid_q && op_mac),
    .a_value      (operand_a_q),
    .b_value      (operand_b_q),
    .in_first     (operand_first_q),
    .in_group_end (operand_group_end_q),
    .in_last      (operand_last_q),
    .in_write_rf  (operand_write_rf_q),
    .in_dest      (operand_dest_q),
    .out_valid    (mac_valid),
    .out_data     (lane_data),
    .out_last     (mac_last),
    .out_write_rf (mac_write_rf),
    .out_dest     (mac_dest)
  );

  assign lane_write = mac_valid && mac_write_rf;
  assign lane_index = mac_dest;

  // RESULT STREAM
  logic [9:0] first_word;

  assign first_word = ctx[CTX_R_BASE_LSB +: 10] + 10'(LANE) * 10'(ctx[CTX_LANE_OFF_LSB +: 5]);

  lane_result #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_result (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .start        (start),
    .first_word   (first_word),
    .result_valid (mac_valid && !mac_write_rf),
    .result_last  (mac_last),
    .result_data  (lane_data),
    .write_req    (result_req),
    .write_addr   (result_addr),
    .write_data   (result_data),
    .write_grant  (result_grant)
  );

  // SHARED UNITS
  lane_shared_unit u_unit (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .ctx         (ctx),
    .lane_id     (lane_id),
    .in_valid    (operand_valid_q && op_unit),
    .x           (operand_a_q[15:0]),
    .in_dest     (operand_dest_q),
    .req_valid   (su_req_valid),
    .req_op      (su_req_op),
    .req_invalid (su_req_invalid),
    .req_mant    (su_req_mant),
    .req_exp     (su_req_exp),
    .req_dest    (su_req_dest),
    .rsp_valid   (su_rsp_valid),
    .rsp_lane    (su_rsp_lane),
    .rsp_dest    (su_rsp_dest),
    .rsp_data    (su_rsp_data),
    .write       (unit_write),
    .write_index (unit_index),
    .write_data  (unit_data)
  );

endmodule
