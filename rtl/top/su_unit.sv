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
  logic [17:0] rows1 [8];
  logic [16:0] a2;
  logic [15:0] b2;
  logic [15:0] addend5;
  logic [20:0] rows2 [4];
  logic [17:0] value7;
  logic        clamp8;
  logic [17:0] triple8;                     // 3 * S, so that 98304 * S is a shift
  logic [20:0] rows3 [4];
  logic [17:0] value8;
  logic [33:0] sum3;
  logic [17:0] value9;
  logic [15:0] result;
  logic [4:0]  exponent;

  // Only the upper bits of each product are kept.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] product1;
  logic [32:0] product2;
  logic [33:0] product3;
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
  // from the macro, so edge 4 takes eight rows of two bits and edge 5 adds them.
  assign seed3 = side3.op ? word[31:16] : word[15:0];
  assign a1 = side3.op ? word[31:16] : mant3;

  always_ff @(posedge clk) begin
    for (int r = 0; r < 8; r++)
      rows1[r] <= a1 * seed3[2*r +: 2];
    seed4 <= seed3;
    side4 <= side3;
    if (side3.op && side3.exp[0])
      mant4 <= {mant3, 1'b0};
    else
      mant4 <= {1'b0, mant3};
  end

  always_comb begin
    product1 = '0;
    for (int r = 0; r < 8; r++)
      product1 = product1 + ({14'd0, rows1[r]} << (2 * r));
  end

  // RSQRT forms t = (M2 * a) >> 16 next. RECIP needs S * (65536 - t), and with t below
  // 65536 that is S * ~t + S, so edge 5 inverts t and the low half of the product adds S.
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
  always_ff @(posedge clk) begin
    rows2[0] <= a2 * b2[3:0] + {5'd0, addend5};
    for (int r = 1; r < 4; r++)
      rows2[r] <= a2 * b2[4*r +: 4];
    seed6 <= seed5;
    side6 <= side5;
  end

  assign product2 = {12'd0, rows2[0]} + {8'd0, rows2[1], 4'd0} + {4'd0, rows2[2], 8'd0} + {rows2[3], 12'd0};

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
  // RSQRT needs S * max(0, 98304 - t), formed as 3 * S * 32768 - S * t unless t is past
  // the limit. RECIP passes its result through.
  always_ff @(posedge clk) begin
    for (int r = 0; r < 4; r++)
      rows3[r] <= value7[16:0] * seed7[4*r +: 4];
    clamp8 <= value7[16:0] > RSQRT_LIMIT;
    triple8 <= {1'b0, seed7, 1'b0} + {2'b00, seed7};
    value8 <= value7;
    side8 <= side7;
  end

  assign sum3 = {13'd0, rows3[0]} + {9'd0, rows3[1], 4'd0} + {5'd0, rows3[2], 8'd0} + {1'b0, rows3[3], 12'd0};
  assign product3 = {triple8, 15'd0} - sum3;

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
