// Register station that sits under one partition and carries its wide buses.
module part_station (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         core_rst_n,         // core reset synchronizer output

  // TOP SIDE
  input  logic         ctx_load,
  input  logic [127:0] ctx_word_in,
  input  logic         beat_valid,
  input  logic [127:0] beat_data,
  output logic         ingress_credit,
  output logic         egress_valid,
  output logic [127:0] egress_data,
  output logic         done,

  // PARTITION SIDE
  output logic         part_rst_n,
  output logic         ctx_valid,
  output logic [127:0] ctx_word,
  output logic         sin_valid,
  output logic [127:0] sin_data,
  input  logic         sin_credit,
  input  logic         sout_valid,
  input  logic [127:0] sout_data,
  input  logic         ctx_done
);

  logic ctx_clk;
  logic sin_clk;
  logic sout_clk;

  // PARTITION RESET
  always_ff @(posedge clk) begin
    part_rst_n <= core_rst_n;
  end

  // CONTROL BITS
  always_ff @(posedge clk) begin
    if (!part_rst_n) begin
      ctx_valid <= 1'b0;
      sin_valid <= 1'b0;
      ingress_credit <= 1'b0;
      egress_valid <= 1'b0;
      done <= 1'b0;
    end else begin
      ctx_valid <= ctx_load;
      sin_valid <= beat_valid;
      ingress_credit <= sin_credit;
      egress_valid <= sout_valid;
      done <= ctx_done;
    end
  end

  // CONTEXT WORD
  clock_gate u_ctx_gate (
    .clk     (clk),
    .en      (ctx_load),
    .test_en (scan_en),
    .gclk    (ctx_clk)
  );

  always_ff @(posedge ctx_clk) begin
    ctx_word <= ctx_word_in;
  end

  // INGRESS BEAT
  clock_gate u_sin_gate (
    .clk     (clk),
    .en      (beat_valid),
    .test_en (scan_en),
    .gclk    (sin_clk)
  );

  always_ff @(posedge sin_clk) begin
    sin_data <= beat_data;
  end

  // EGRESS BEAT
  clock_gate u_sout_gate (
    .clk     (clk),
    .en      (sout_valid),
    .test_en (scan_en),
    .gclk    (sout_clk)
  );

  always_ff @(posedge sout_clk) begin
    egress_data <= sout_data;
  end

endmodule
