// Shared-unit request issue and response writeback of one lane.
module lane_shared_unit
  import sarangi_pkg::*;
(
  input  logic            clk,
  input  logic            reset,
  input  logic            scan_en,
  // Each unit reads only its own fields of the context.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0]    ctx,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0]      lane_id,

  input  logic            in_valid,
  input  logic [15:0]     x,
  input  logic [3:0]      in_dest,

  output logic            req_valid,
  output logic            req_op,
  output logic            req_invalid,
  output logic [15:0]     req_mant,
  output logic [4:0]      req_exp,
  output logic [3:0]      req_dest,

  input  logic [1:0]      rsp_valid,
  input  logic [1:0][3:0] rsp_lane,
  input  logic [1:0][3:0] rsp_dest,
  input  logic [1:0][21:0] rsp_data,

  output logic            write,
  output logic [3:0]      write_index,
  output logic [31:0]     write_data
);

  // NORMALIZE
  // The leading-zero shift is split over two stages ahead of the issue
  // register, coarse steps first.
  logic        invalid;
  logic [15:0] coarse;
  logic [1:0]  coarse_zeros;

  assign invalid = x[15] || (x == 16'd0);

  always_comb begin
    coarse = x;
    coarse_zeros = 2'd0;
    if (coarse[15:8] == 8'd0) begin
      coarse = coarse << 8;
      coarse_zeros[1] = 1'b1;
    end
    if (coarse[15:12] == 4'd0) begin
      coarse = coarse << 4;
      coarse_zeros[0] = 1'b1;
    end
  end

  logic        coarse_valid_q;
  logic        coarse_invalid_q;
  logic [15:0] coarse_q;
  logic [1:0]  coarse_zeros_q;
  logic [3:0]  coarse_dest_q;
  logic        coarse_clk;

  clock_gate u_coarse_gate (
    .clk     (clk),
    .en      (in_valid),
    .test_en (scan_en),
    .gclk    (coarse_clk)
  );

  always_ff @(posedge coarse_clk) begin
    coarse_invalid_q <= invalid;
    coarse_q <= coarse;
    coarse_zeros_q <= coarse_zeros;
    coarse_dest_q <= in_dest;
  end

  logic [15:0] mant;
  logic [3:0]  zeros;

  always_comb begin
    mant = coarse_q;
    zeros = {coarse_zeros_q, 2'b00};
    if (mant[15:14] == 2'd0) begin
      mant = mant << 2;
      zeros[1] = 1'b1;
    end
    if (mant[15] == 1'b0) begin
      mant = mant << 1;
      zeros[0] = 1'b1;
    end
  end

  logic        norm_valid_q;
  logic        norm_invalid_q;
  logic [15:0] norm_mant_q;
  logic [4:0]  norm_exp_q;
  logic [3:0]  norm_dest_q;
  logic        norm_clk;

  clock_gate u_norm_gate (
    .clk     (clk),
    .en      (coarse_valid_q),
    .test_en (scan_en),
    .gclk    (norm_clk)
  );

  always_ff @(posedge norm_clk) begin
    norm_invalid_q <= coarse_invalid_q;
    norm_mant_q <= mant;
    norm_exp_q <= 5'd15 - 5'(zeros);
    norm_dest_q <= coarse_dest_q;
  end

  // ISSUE REGISTER
  logic        issue_valid_q;
  logic        issue_op_q;
  logic        issue_invalid_q;
  logic [15:0] issue_mant_q;
  logic [4:0]  issue_exp_q;
  logic [3:0]  issue_dest_q;
  logic        issue_clk;

  clock_gate u_issue_gate (
    .clk     (clk),
    .en      (norm_valid_q),
    .test_en (scan_en),
    .gclk    (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    issue_op_q <= ctx[CTX_OP_LSB +: 3] == OP_RSQRT;
    issue_invalid_q <= norm_invalid_q;
    issue_mant_q <= norm_mant_q;
    issue_exp_q <= norm_exp_q;
    issue_dest_q <= norm_dest_q;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      coarse_valid_q <= 1'b0;
      norm_valid_q <= 1'b0;
      issue_valid_q <= 1'b0;
    end else begin
      coarse_valid_q <= in_valid;
      norm_valid_q <= coarse_valid_q;
      issue_valid_q <= norm_valid_q;
    end
  end

  assign req_valid = issue_valid_q;
  assign req_op = issue_op_q;
  assign req_invalid = issue_invalid_q;
  assign req_mant = issue_mant_q;
  assign req_exp = issue_exp_q;
  assign req_dest = issue_dest_q;

  // RESPONSE SELECT
  logic [1:0]  hit;
  logic        pick;
  logic [15:0] r_value;
  logic [4:0]  q_value;
  logic        r_invalid;

  assign hit[0] = rsp_valid[0] && (rsp_lane[0] == lane_id);
  assign hit[1] = rsp_valid[1] && (rsp_lane[1] == lane_id);
  assign pick = hit[1];
  assign r_value = rsp_data[pick][15:0];
  assign q_value = rsp_data[pick][20:16];
  assign r_invalid = rsp_data[pick][21];

  // DENORMALIZE
  // The exponent shift - 16 - q runs from -47 to 15. A right shift drops the
  // bits shifted out, so any right shift of 16 or more gives zero.
  logic signed [6:0] exponent;
  logic [30:0]       raised;
  logic [14:0]       lowered;
  logic [14:0]       y_value;

  assign exponent = 7'(ctx[CTX_SHIFT_LSB +: 5]) - 7'd16 - 7'(q_value);
  assign raised = 31'(r_value) << exponent[3:0];
  assign lowered = (exponent < -7'sd15) ? 15'd0 : 15'(r_value >> (4'(-exponent)));

  always_comb begin
    if (r_invalid)
      y_value = 15'h7fff;
    else if (!exponent[6])
      y_value = (raised[30:15] != 16'd0) ? 15'h7fff : raised[14:0];
    else
      y_value = lowered;
  end

  assign write = |hit;
  assign write_index = rsp_dest[pick];
  assign write_data = {16'd0, 1'b0, y_value};

endmodule
