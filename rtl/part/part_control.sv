// Context register, start pulse and completion report of one partition.
module part_control (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [1:0]   part_id,
  input  logic         ctx_valid,
  input  logic [127:0] ctx_word,
  input  logic         engines_idle,
  output logic         reset,
  output logic [1:0]   part_id_q,
  output logic [127:0] ctx,
  output logic         start,
  output logic         ctx_done
);

  logic         ctx_valid_q;
  logic [127:0] ctx_word_q;
  logic         ctx_clk;
  logic         start_q;
  logic         busy_q;
  logic         settled_q;
  logic         idle_q;
  logic         finish;
  logic         ctx_done_q;
  // Bit 126 is the spare field and is carried for the scan chains only.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [127:0] ctx_q;
  /* verilator lint_on UNUSEDSIGNAL */

  // PORT REGISTERS
  always_ff @(posedge clk) begin
    reset <= !rst_n;
    part_id_q <= part_id;
    ctx_word_q <= ctx_word;
  end

  always_ff @(posedge clk) begin
    if (reset)
      ctx_valid_q <= 1'b0;
    else
      ctx_valid_q <= ctx_valid;
  end

  // CONTEXT REGISTER
  clock_gate u_ctx_gate (
    .clk     (clk),
    .en      (ctx_valid_q),
    .test_en (scan_en),
    .gclk    (ctx_clk)
  );

  always_ff @(posedge ctx_clk) begin
    ctx_q <= ctx_word_q;
  end

  // START AND COMPLETION
  // The idle flag is registered once, so it is trusted only from the second
  // cycle after the engines have loaded the new context.
  assign finish = busy_q && settled_q && idle_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      start_q <= 1'b0;
      busy_q <= 1'b0;
      settled_q <= 1'b0;
      idle_q <= 1'b0;
      ctx_done_q <= 1'b0;
    end else begin
      start_q <= ctx_valid_q;
      busy_q <= start_q || (busy_q && !finish);
      settled_q <= busy_q && !finish;
      idle_q <= engines_idle;
      ctx_done_q <= finish;
    end
  end

  assign ctx = ctx_q;
  assign start = start_q;
  assign ctx_done = ctx_done_q;

endmodule
