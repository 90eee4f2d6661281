// Egress reader that sends the partition's beats on credit to its egress queue.
module egress_reader
  import sarangi_pkg::*;
(
  input  logic            clk,
  input  logic            reset,
  input  logic            scan_en,
  input  logic            start,
  // Each unit reads only its own fields of the context.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0]    ctx,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0]      part_id,

  output logic            read_req,
  output logic [9:0]      read_addr,
  input  logic            read_grant,
  input  logic [3:0][63:0] bank_rdata,

  output logic            sout_valid,
  output logic [127:0]    sout_data,
  input  logic            sout_credit,

  output logic            idle
);

  logic         sout_credit_q;
  logic [2:0]   credits_q;
  logic [7:0]   beats_left_q;
  logic [5:0]   beat_index_q;
  logic         half_q;
  logic [9:0]   addr_q;
  logic         fill_q;
  logic         fill_half_q;
  logic [1:0]   fill_bank_q;
  logic         sout_valid_q;
  logic [63:0]  sout_low_q;
  logic [63:0]  sout_high_q;
  logic [2:0]   listed;
  logic [5:0]   out_beats;
  logic [9:0]   base;
  logic         beat_start;
  logic [63:0]  word;
  logic         low_clk;
  logic         high_clk;

  assign out_beats = ctx[CTX_OUT_BEATS_LSB +: 6];
  assign base = {ctx[CTX_OUT_BASE_LSB +: 8], 2'b00};

  // LISTINGS OF THIS PARTITION
  always_comb begin
    listed = 3'd0;
    for (int i = 0; i < 4; i++) begin
      if ((2'(i) <= ctx[CTX_OUT_PARTS_LSB +: 2]) && (ctx[CTX_OUT_ORDER_LSB + 2 * i +: 2] == part_id))
        listed = listed + 3'd1;
    end
  end

  // READ SEQUENCE
  assign read_req = (beats_left_q != 8'd0) && (half_q || (credits_q != 3'd0));
  assign read_addr = addr_q;
  assign beat_start = read_grant && !half_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      sout_credit_q <= 1'b0;
      credits_q <= 3'(EGRESS_CREDITS);
      beats_left_q <= 8'd0;
      half_q <= 1'b0;
      fill_q <= 1'b0;
      sout_valid_q <= 1'b0;
    end else begin
      sout_credit_q <= sout_credit;
      credits_q <= credits_q - 3'(beat_start) + 3'(sout_credit_q);
      if (start)
        beats_left_q <= 8'(out_beats) * 8'(listed);
      else if (read_grant && half_q)
        beats_left_q <= beats_left_q - 8'd1;
      if (start)
        half_q <= 1'b0;
      else if (read_grant)
        half_q <= !half_q;
      fill_q <= read_grant;
      sout_valid_q <= fill_q && fill_half_q;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      addr_q <= base;
      beat_index_q <= 6'd0;
    end else if (read_grant && !half_q) begin
      addr_q <= addr_q + 10'd1;
    end else if (read_grant && (beat_index_q == out_beats - 6'd1)) begin
      addr_q <= base;
      beat_index_q <= 6'd0;
    end else if (read_grant) begin
      addr_q <= addr_q + 10'd1;
      beat_index_q <= beat_index_q + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    fill_half_q <= half_q;
    fill_bank_q <= addr_q[9:8];
  end

  // BEAT ASSEMBLY
  assign word = bank_rdata[fill_bank_q];

  clock_gate u_low_gate (
    .clk     (clk),
    .en      (fill_q && !fill_half_q),
    .test_en (scan_en),
    .gclk    (low_clk)
  );

  clock_gate u_high_gate (
    .clk     (clk),
    .en      (fill_q && fill_half_q),
    .test_en (scan_en),
    .gclk    (high_clk)
  );

  always_ff @(posedge low_clk) begin
    sout_low_q <= word;
  end

  always_ff @(posedge high_clk) begin
    sout_high_q <= word;
  end

  assign sout_valid = sout_valid_q;
  assign sout_data = {sout_high_q, sout_low_q};
  assign idle = (beats_left_q == 8'd0) && !half_q && !fill_q && !sout_valid_q
             && (credits_q == 3'(EGRESS_CREDITS));

endmodule
