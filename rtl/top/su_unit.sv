// Shared reciprocal and reciprocal square root unit with its seed table and one Newton step.
module su_unit (
  input  logic        clk,
  input  logic        rst_n,

  // GRANTED REQUEST
  input  logic        issue_valid,
  input  logic        issue_host,
  input  logic        issue_write,
  input  logic [7:0]  issue_index,          // host word
  input  logic [3:0]  issue_lane,
  input  logic [3:0]  issue_dest,
  input  logic        issue_op,             // 0 RECIP, 1 RSQRT
  input  logic        issue_invalid,
  input  logic [15:0] issue_mant,
  input  logic [4:0]  issue_exp,
  input  logic [31:0] host_wdata,

  // HOST ANSWER
  output logic        host_done,
  output logic [31:0] host_rdata,

  // RESPONSE BUS
  output logic        rsp_valid,
  output logic [3:0]  rsp_lane,
  output logic [3:0]  rsp_dest,
  output logic [21:0] rsp_data
);

  localparam logic [16:0] RSQRT_LIMIT = 17'd98304;
  localparam int FIRST_KEPT = 6;            // carry-save rows of each product at its first edge
  localparam int SECOND_KEPT = 4;
  localparam int THIRD_KEPT = 4;

  // Fields that travel with a lane request
  typedef struct packed {
    logic [3:0] lane;
    logic [3:0] dest;
    logic       op;
    logic       invalid;
    logic [4:0] exp;
  } side_t;

  side_t side_in;
  side_t side2;
  side_t side3;
  side_t side4;
  side_t side5;
  side_t side6;
  side_t side7;
  side_t side8;
  side_t side9;

  logic [9:2]  valid;                       // lane request at each edge
  logic        host2;
  logic        host3;
  logic        write2;
  logic [7:0]  index2;
  logic [15:0] mant2;
  logic [15:0] mant3;
  logic [31:0] word;
  logic [15:0] seed3;
  logic [15:0] seed4;
  logic [15:0] seed5;
  logic [15:0] seed6;
  logic [15:0] seed7;
  logic [16:0] mant4;
  logic [15:0] a1;
  logic [31:0] rows1_in [16];
  logic [31:0] rows1_out [FIRST_KEPT];
  logic [31:0] rows1 [FIRST_KEPT];
  logic [16:0] a2;
  logic [15:0] b2;
  logic [15:0] addend5;
  logic [32:0] rows2_in [17];
  logic [32:0] rows2_out [SECOND_KEPT];
  logic [32:0] rows2 [SECOND_KEPT];
  logic [17:0] value7;
  logic [16:0] root_t;
  logic [17:0] seed_negated;
  logic [32:0] rows3_in [19];
  logic [32:0] rows3_out [THIRD_KEPT];
  logic [32:0] rows3 [THIRD_KEPT];
  logic        clamp8;
  logic [17:0] value8;
  logic [17:0] value9;
  logic [15:0] result;
  logic [4:0]  exponent;

  // Only the upper bits of each product are kept.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] product1;
  logic [32:0] product2;
  logic [32:0] product3;
  /* verilator lint_on UNUSEDSIGNAL */

  assign side_in.lane = issue_lane;
  assign side_in.dest = issue_dest;
  assign side_in.op = issue_op;
  assign side_in.invalid = issue_invalid;
  assign side_in.exp = issue_exp;

  // EDGE 2: OPERAND REGISTER AND SEED ADDRESS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      host2 <= 1'b0;
      host3 <= 1'b0;
    end else begin
      valid <= {valid[8:2], issue_valid && !issue_host};
      host2 <= issue_valid && issue_host;
      host3 <= host2;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_valid) begin
      side2 <= side_in;
      mant2 <= issue_mant;
      write2 <= issue_write;
      if (issue_host)
        index2 <= issue_index;
      else if (issue_op)
        index2 <= {issue_exp[0], issue_mant[14:8]};
      else
        index2 <= issue_mant[14:7];
    end
  end

  // EDGE 3: SEED TABLE
  sram_256x32 u_seeds (
    .clk   (clk),
    .ce    (valid[2] || host2),
    .we    (host2 && write2),
    .addr  (index2),
    .wdata (host_wdata),
    .rdata (word)
  );

  always_ff @(posedge clk) begin
    side3 <= side2;
    mant3 <= mant2;
  end

  // HOST ANSWER
  always_ff @(posedge clk) begin
    if (!rst_n)
      host_done <= 1'b0;
    else
      host_done <= host3;
  end

  always_ff @(posedge clk) begin
    if (host3)
      host_rdata <= word;
  end

  // EDGES 4 AND 5: FIRST PRODUCT
  // RECIP forms M * S and RSQRT forms S * S, both kept as bits 31:16. The seed arrives late
  // from the macro, so edge 4 takes the partial products only as far as a few carry-save
  // rows, and edge 5 adds them.
  assign seed3 = side3.op ? word[31:16] : word[15:0];
  assign a1 = side3.op ? word[31:16] : mant3;

  always_comb begin
    for (int r = 0; r < 16; r++)
      rows1_in[r] = seed3[r] ? 32'(a1) << r : '0;
  end

  carry_save_tree #(
    .ROWS  (16),
    .WIDTH (32),
    .KEPT  (FIRST_KEPT)
  ) u_first_tree (
    .rows (rows1_in),
    .kept (rows1_out)
  );

  always_ff @(posedge clk) begin
    rows1 <= rows1_out;
    seed4 <= seed3;
    side4 <= side3;
    if (side3.op && side3.exp[0])
      mant4 <= {mant3, 1'b0};
    else
      mant4 <= {1'b0, mant3};
  end

  always_comb begin
    product1 = '0;
    for (int r = 0; r < FIRST_KEPT; r++)
      product1 = product1 + rows1[r];
  end

  // RSQRT forms t = (M2 * a) >> 16 next. RECIP needs S * (65536 - t), and with t below
  // 65536 that is S * ~t + S, so edge 5 inverts t and the second product adds S.
  always_ff @(posedge clk) begin
    if (side4.op) begin
      a2 <= mant4;
      b2 <= product1[31:16];
      addend5 <= '0;
    end else begin
      a2 <= {1'b0, ~product1[31:16]};
      b2 <= seed4;
      addend5 <= seed4;
    end
    seed5 <= seed4;
    side5 <= side4;
  end

  // EDGES 6 AND 7: SECOND PRODUCT
  always_comb begin
    for (int r = 0; r < 16; r++)
      rows2_in[r] = b2[r] ? 33'(a2) << r : '0;
    rows2_in[16] = 33'(addend5);
  end

  carry_save_tree #(
    .ROWS  (17),
    .WIDTH (33),
    .KEPT  (SECOND_KEPT)
  ) u_second_tree (
    .rows (rows2_in),
    .kept (rows2_out)
  );

  always_ff @(posedge clk) begin
    rows2 <= rows2_out;
    seed6 <= seed5;
    side6 <= side5;
  end

  always_comb begin
    product2 = '0;
    for (int r = 0; r < SECOND_KEPT; r++)
      product2 = product2 + rows2[r];
  end

  // RECIP keeps R = product >> 15, RSQRT keeps t = product >> 16.
  always_ff @(posedge clk) begin
    if (side6.op)
      value7 <= {1'b0, product2[32:16]};
    else
      value7 <= product2[32:15];
    seed7 <= seed6;
    side7 <= side6;
  end

  // EDGES 8 AND 9: THIRD PRODUCT
  // RSQRT needs S * (98304 - t) unless t is past the limit. With the 17-bit ~t that is
  // S * ~t + S - 32768 * S, and the sum is exact modulo 2^33, which holds every product
  // below the limit. The negated seed enters the tree one level late, which hides its
  // carry chain. RECIP passes its result through.
  assign root_t = value7[16:0];
  assign seed_negated = -{2'b00, seed7};

  always_comb begin
    for (int r = 0; r < 17; r++)
      rows3_in[r] = root_t[r] ? '0 : 33'(seed7) << r;
    rows3_in[17] = 33'(seed7);
    rows3_in[18] = {seed_negated, 15'd0};
  end

  carry_save_tree #(
    .ROWS  (19),
    .WIDTH (33),
    .KEPT  (THIRD_KEPT)
  ) u_third_tree (
    .rows (rows3_in),
    .kept (rows3_out)
  );

  always_ff @(posedge clk) begin
    rows3 <= rows3_out;
    clamp8 <= root_t > RSQRT_LIMIT;
    value8 <= value7;
    side8 <= side7;
  end

  always_comb begin
    product3 = '0;
    for (int r = 0; r < THIRD_KEPT; r++)
      product3 = product3 + rows3[r];
  end

  always_ff @(posedge clk) begin
    if (!side8.op)
      value9 <= value8;
    else if (clamp8)
      value9 <= '0;
    else
      value9 <= {1'b0, product3[32:16]};
    side9 <= side8;
  end

  // EDGE 10: RESULT REGISTER ON THE RESPONSE BUS
  assign result = (value9[17:16] != 2'b00) ? 16'hFFFF : value9[15:0];
  assign exponent = side9.op ? {1'b0, side9.exp[4:1]} : side9.exp;

  always_ff @(posedge clk) begin
    if (!rst_n)
      rsp_valid <= 1'b0;
    else
      rsp_valid <= valid[9];
  end

  always_ff @(posedge clk) begin
    if (valid[9]) begin
      rsp_lane <= side9.lane;
      rsp_dest <= side9.dest;
      rsp_data <= {side9.invalid, exponent, result};
    end
  end

endmodule
