// Complex multiply-accumulate pipeline of one lane with its two writeback stages.
module lane_mac
  import sarangi_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  // Each unit reads only its own fields of the context.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] ctx,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic         in_valid,
  input  logic [31:0]  a_value,       // operand A after conjugate and rotation
  input  logic [31:0]  b_value,       // operand B after conjugate
  input  logic         in_first,
  input  logic         in_group_end,
  input  logic         in_last,
  input  logic         in_write_rf,
  input  logic [3:0]   in_dest,

  output logic         out_valid,
  output logic [31:0]  out_data,
  output logic         out_last,
  output logic         out_write_rf,
  output logic [3:0]   out_dest
);

  logic [2:0] op;
  logic       op_mul;
  logic       op_abs2;

  assign op = ctx[CTX_OP_LSB +: 3];
  assign op_mul = op == OP_MUL;
  assign op_abs2 = op == OP_ABS2;

  // PARTIAL PRODUCTS
  // Every operation is a sum of four products P1 to P4 with I = P1 -/+ P2 and
  // Q = P3 + P4. ABS2 multiplies A by itself and adds, MOVE multiplies by one.
  // Each product is split on the multiplier's byte boundary so that this stage
  // holds two short products and the next stage does the long additions.
  logic signed [15:0]      a_real;
  logic signed [15:0]      a_imag;
  logic [3:0][15:0]        factor;
  logic [3:0][15:0]        operand;
  logic [3:0][24:0]        part_low;
  logic [3:0][23:0]        part_high;

  assign a_real = a_value[15:0];
  assign a_imag = a_value[31:16];

  always_comb begin
    operand[0] = a_real;
    operand[1] = a_imag;
    operand[2] = a_real;
    operand[3] = a_imag;
    if (op_mul) begin
      factor[0] = b_value[15:0];
      factor[1] = b_value[31:16];
      factor[2] = b_value[31:16];
      factor[3] = b_value[15:0];
    end else if (op_abs2) begin
      factor[0] = a_real;
      factor[1] = a_imag;
      factor[2] = 16'd0;
      factor[3] = 16'd0;
    end else begin
      factor[0] = 16'd1;
      factor[1] = 16'd0;
      factor[2] = 16'd0;
      factor[3] = 16'd1;
    end
    for (int p = 0; p < 4; p++) begin
      part_low[p] = 25'($signed(operand[p]) * $signed({1'b0, factor[p][7:0]}));
      part_high[p] = 24'($signed(operand[p]) * $signed(factor[p][15:8]));
    end
  end

  logic               product_valid_q;
  logic [3:0][24:0]   part_low_q;
  logic [3:0][23:0]   part_high_q;
  logic               product_add_q;    // I adds P2 (ABS2)
  logic               product_first_q;
  logic               product_group_end_q;
  logic               product_last_q;
  logic               product_write_rf_q;
  logic [3:0]         product_dest_q;
  logic               product_clk;

  clock_gate u_product_gate (
    .clk     (clk),
    .en      (in_valid),
    .test_en (scan_en),
    .gclk    (product_clk)
  );

  always_ff @(posedge product_clk) begin
    part_low_q <= part_low;
    part_high_q <= part_high;
    product_add_q <= op_abs2;
    product_first_q <= in_first;
    product_group_end_q <= in_group_end;
    product_last_q <= in_last;
    product_write_rf_q <= in_write_rf;
    product_dest_q <= in_dest;
  end

  // CARRY-PROPAGATE ADD
  logic [3:0][32:0]   product;
  logic [32:0]        sum_real;
  logic [32:0]        sum_imag;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      product[p] = ({{1{part_high_q[p][23]}}, part_high_q[p], 8'd0}) + {{8{part_low_q[p][24]}}, part_low_q[p]};
    end
    sum_real = product_add_q ? product[0] + product[1] : product[0] - product[1];
    sum_imag = product[2] + product[3];
  end

  logic               sum_valid_q;
  logic [32:0]        sum_real_q;
  logic [32:0]        sum_imag_q;
  logic               sum_first_q;
  logic               sum_group_end_q;
  logic               sum_last_q;
  logic               sum_write_rf_q;
  logic [3:0]         sum_dest_q;
  logic               sum_clk;

  clock_gate u_sum_gate (
    .clk     (clk),
    .en      (product_valid_q),
    .test_en (scan_en),
    .gclk    (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum_real_q <= sum_real;
    sum_imag_q <= sum_imag;
    sum_first_q <= product_first_q;
    sum_group_end_q <= product_group_end_q;
    sum_last_q <= product_last_q;
    sum_write_rf_q <= product_write_rf_q;
    sum_dest_q <= product_dest_q;
  end

  // ACCUMULATE
  logic [39:0]        acc_real_q;
  logic [39:0]        acc_imag_q;
  logic               acc_clk;
  logic               acc_ready_q;
  logic               acc_last_q;
  logic               acc_write_rf_q;
  logic [3:0]         acc_dest_q;

  clock_gate u_acc_gate (
    .clk     (clk),
    .en      (sum_valid_q),
    .test_en (scan_en),
    .gclk    (acc_clk)
  );

  always_ff @(posedge acc_clk) begin
    acc_real_q <= (sum_first_q ? 40'd0 : acc_real_q) + {{7{sum_real_q[32]}}, sum_real_q};
    acc_imag_q <= (sum_first_q ? 40'd0 : acc_imag_q) + {{7{sum_imag_q[32]}}, sum_imag_q};
    acc_last_q <= sum_last_q;
    acc_write_rf_q <= sum_write_rf_q;
    acc_dest_q <= sum_dest_q;
  end

  // WRITEBACK STAGE 1
  // The range check for saturation is made here, beside the shift, so that the
  // second stage only selects. It compares the accumulator bits that the shift
  // keeps above bit 15 with the sign, which does not wait for the shifter.
  logic [4:0]         shift;
  logic [15:0]        kept_real;
  logic [15:0]        kept_imag;
  logic [39:0]        below_guard;
  logic [39:0]        range_mask;     // bits that end above bit 15 of the result
  logic               guard_real;
  logic               guard_imag;
  logic               sticky_real;
  logic               sticky_imag;
  logic               outside_real;
  logic               outside_imag;

  assign shift = ctx[CTX_SHIFT_LSB +: 5];
  assign kept_real = 16'($signed(acc_real_q) >>> shift);
  assign kept_imag = 16'($signed(acc_imag_q) >>> shift);
  assign below_guard = (40'd1 << shift) >> 1;
  assign range_mask = {40{1'b1}} << (6'd15 + 6'(shift));
  assign outside_real = |((acc_real_q ^ {40{acc_real_q[39]}}) & range_mask);
  assign outside_imag = |((acc_imag_q ^ {40{acc_imag_q[39]}}) & range_mask);

  always_comb begin
    guard_real = |(acc_real_q & below_guard);
    guard_imag = |(acc_imag_q & below_guard);
    sticky_real = (shift != 5'd0) && (|(acc_real_q & (below_guard - 40'd1)));
    sticky_imag = (shift != 5'd0) && (|(acc_imag_q & (below_guard - 40'd1)));
  end

  logic               wb1_valid_q;
  logic [15:0]        wb1_real_q;
  logic [15:0]        wb1_imag_q;
  logic               wb1_over_real_q;    // above 32767
  logic               wb1_under_real_q;   // below -32768
  logic               wb1_over_imag_q;
  logic               wb1_under_imag_q;
  logic               wb1_last_q;
  logic               wb1_write_rf_q;
  logic [3:0]         wb1_dest_q;
  logic               wb1_clk;
  // Rounding inputs for writeback stage 2, read by nothing yet.
  /* verilator lint_off UNUSEDSIGNAL */
  logic               wb1_guard_real_q;
  logic               wb1_guard_imag_q;
  logic               wb1_sticky_real_q;
  logic               wb1_sticky_imag_q;
  logic               wb1_rnd_even_q;
  /* verilator lint_on UNUSEDSIGNAL */

  clock_gate u_wb1_gate (
    .clk     (clk),
    .en      (acc_ready_q),
    .test_en (scan_en),
    .gclk    (wb1_clk)
  );

  always_ff @(posedge wb1_clk) begin
    wb1_real_q <= kept_real;
    wb1_imag_q <= kept_imag;
    wb1_over_real_q <= outside_real && !acc_real_q[39];
    wb1_under_real_q <= outside_real && acc_real_q[39];
    wb1_over_imag_q <= outside_imag && !acc_imag_q[39];
    wb1_under_imag_q <= outside_imag && acc_imag_q[39];
    wb1_guard_real_q <= guard_real;
    wb1_guard_imag_q <= guard_imag;
    wb1_sticky_real_q <= sticky_real;
    wb1_sticky_imag_q <= sticky_imag;
    wb1_rnd_even_q <= ctx[CTX_RND_EVEN];
    wb1_last_q <= acc_last_q;
    wb1_write_rf_q <= acc_write_rf_q;
    wb1_dest_q <= acc_dest_q;
  end

  // WRITEBACK STAGE 2
  function automatic logic [15:0] saturate(input logic [15:0] value, input logic over, input logic under);
    if (over)
      return 16'h7fff;
    else if (under)
      return 16'h8000;
    else
      return value;
  endfunction

  logic               wb2_valid_q;
  logic [31:0]        wb2_data_q;
  logic               wb2_last_q;
  logic               wb2_write_rf_q;
  logic [3:0]         wb2_dest_q;
  logic               wb2_clk;

  clock_gate u_wb2_gate (
    .clk     (clk),
    .en      (wb1_valid_q),
    .test_en (scan_en),
    .gclk    (wb2_clk)
  );

  always_ff @(posedge wb2_clk) begin
    wb2_data_q <= {saturate(wb1_imag_q, wb1_over_imag_q, wb1_under_imag_q),
                   saturate(wb1_real_q, wb1_over_real_q, wb1_under_real_q)};
    wb2_last_q <= wb1_last_q;
    wb2_write_rf_q <= wb1_write_rf_q;
    wb2_dest_q <= wb1_dest_q;
  end

  // STAGE VALIDS
  always_ff @(posedge clk) begin
    if (reset) begin
      product_valid_q <= 1'b0;
      sum_valid_q <= 1'b0;
      acc_ready_q <= 1'b0;
      wb1_valid_q <= 1'b0;
      wb2_valid_q <= 1'b0;
    end else begin
      product_valid_q <= in_valid;
      sum_valid_q <= product_valid_q;
      acc_ready_q <= sum_valid_q && sum_group_end_q;
      wb1_valid_q <= acc_ready_q;
      wb2_valid_q <= wb1_valid_q;
    end
  end

  assign out_valid = wb2_valid_q;
  assign out_data = wb2_data_q;
  assign out_last = wb2_last_q;
  assign out_write_rf = wb2_write_rf_q;
  assign out_dest = wb2_dest_q;

endmodule
