// Ingress port that passes the beats of the running context to its partition on credit.
module ingress_router
  import sarangi_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_async_n,        // core reset synchronizer output
  input  logic         scan_en,

  // STREAM PINS
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_data,

  // CONTEXT
  input  logic         ctx_load,
  input  logic [1:0]   ctx_in_part,
  input  logic [5:0]   ctx_in_beats,
  output logic         busy,

  // PARTITION STATIONS
  input  logic [PARTS-1:0] credit_return,
  output logic         beat_valid,
  output logic [1:0]   beat_part,
  output logic [127:0] beat_data
);

  localparam int CREDIT_BITS = $clog2(INGRESS_CREDITS + 1);

  logic [5:0]             remaining;
  logic [1:0]             part;
  logic [CREDIT_BITS-1:0] credits [PARTS];
  logic [CREDIT_BITS-1:0] credits_kept [PARTS];
  logic [CREDIT_BITS-1:0] credits_taken [PARTS];
  logic                   ready_q;
  logic                   ready_kept;
  logic                   ready_taken;
  logic                   accept;
  logic                   data_clk;

  // Reset must close the port at once, before the block reset register follows. The
  // asynchronous reset only masks the pin: a beat counted inside while the reset asserts
  // is lost with the rest of the block's state, and no register sees the raw reset.
  assign in_ready = ready_q & rst_async_n;
  assign accept = in_valid & ready_q;

  // BEAT AND CREDIT COUNTS
  // Both outcomes of the beat on the pins are prepared from registers, so in_valid only
  // selects between them.
  always_comb begin
    for (int p = 0; p < PARTS; p++) begin
      credits_kept[p] = credits[p] + CREDIT_BITS'(credit_return[p]);
      credits_taken[p] = credits_kept[p] - 1'b1;
    end
    if (ctx_load)
      ready_kept = ctx_in_beats != '0 && credits_kept[ctx_in_part] != '0;
    else
      ready_kept = remaining != '0 && credits_kept[part] != '0;
    ready_taken = remaining != 6'd1 && credits_taken[part] != '0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      remaining <= '0;
      part <= '0;
      ready_q <= 1'b0;
      for (int p = 0; p < PARTS; p++)
        credits[p] <= CREDIT_BITS'(INGRESS_CREDITS);
    end else begin
      if (ctx_load) begin
        remaining <= ctx_in_beats;
        part <= ctx_in_part;
      end else if (accept) begin
        remaining <= remaining - 6'd1;
      end
      ready_q <= accept ? ready_taken : ready_kept;
      for (int p = 0; p < PARTS; p++)
        credits[p] <= (accept && part == 2'(p)) ? credits_taken[p] : credits_kept[p];
    end
  end

  assign busy = remaining != '0;

  // PIN REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_part <= '0;
    end else begin
      beat_valid <= accept;
      beat_part <= part;
    end
  end

  clock_gate u_data_gate (
    .clk     (clk),
    .en      (accept),
    .test_en (scan_en),
    .gclk    (data_clk)
  );

  always_ff @(posedge data_clk) begin
    beat_data <= in_data;
  end

endmodule
