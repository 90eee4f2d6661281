// Result pair register and result write queue of one lane.
module lane_result #(
  parameter int QUEUE_DEPTH = 6
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        start,
  input  logic [9:0]  first_word,

  input  logic        result_valid,
  input  logic        result_last,
  input  logic [31:0] result_data,

  output logic        write_req,
  output logic [9:0]  write_addr,
  output logic [63:0] write_data,
  input  logic        write_grant
);

  localparam int PW = $clog2(QUEUE_DEPTH);

  logic                          pair_full_q;
  logic [31:0]                   pair_q;
  logic                          pair_clk;
  logic                          push;
  logic [63:0]                   push_word;
  logic [QUEUE_DEPTH-1:0][63:0]  word;
  logic [PW-1:0]                 write_ptr_q;
  logic [PW-1:0]                 read_ptr_q;
  logic [PW:0]                   count_q;
  logic [9:0]                    addr_q;

  // PAIRING
  // A lone last result is written with zero in the odd sample.
  assign push = result_valid && (pair_full_q || result_last);
  assign push_word = pair_full_q ? {result_data, pair_q} : {32'd0, result_data};

  clock_gate u_pair_gate (
    .clk     (clk),
    .en      (result_valid && !pair_full_q),
    .test_en (scan_en),
    .gclk    (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    pair_q <= result_data;
  end

  // QUEUE
  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_word
    logic        word_clk;
    logic [63:0] word_q;

    clock_gate u_gate (
      .clk     (clk),
      .en      (push && (write_ptr_q == PW'(i))),
      .test_en (scan_en),
      .gclk    (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word_q <= push_word;
    end

    assign word[i] = word_q;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pair_full_q <= 1'b0;
      write_ptr_q <= '0;
      read_ptr_q <= '0;
      count_q <= '0;
    end else begin
      if (result_valid)
        pair_full_q <= !pair_full_q && !result_last;
      if (push)
        write_ptr_q <= (write_ptr_q == PW'(QUEUE_DEPTH - 1)) ? '0 : write_ptr_q + 1'b1;
      if (write_grant)
        read_ptr_q <= (read_ptr_q == PW'(QUEUE_DEPTH - 1)) ? '0 : read_ptr_q + 1'b1;
      count_q <= count_q + (PW + 1)'(push) - (PW + 1)'(write_grant);
    end
  end

  always_ff @(posedge clk) begin
    if (start)
      addr_q <= first_word;
    else if (write_grant)
      addr_q <= addr_q + 10'd1;
  end

  assign write_req = count_q != '0;
  assign write_addr = addr_q;
  always_comb begin
    write_data = word[0];
    for (int i = 1; i < QUEUE_DEPTH; i++) begin
      if (read_ptr_q == PW'(i))
        write_data = word[i];
    end
  end

endmodule
