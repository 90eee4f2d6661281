// Egress port that drains the partitions' queues in the order of the running context.
module egress_gather
  import sarangi_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_async_n,        // core reset synchronizer output
  input  logic         scan_en,

  // STREAM PINS
  output logic         out_valid,
  input  logic         out_ready,
  output logic [127:0] out_data,

  // CONTEXT
  input  logic         ctx_load,
  input  logic [7:0]   ctx_out_order,
  input  logic [1:0]   ctx_out_parts,
  input  logic [5:0]   ctx_out_beats,
  output logic         busy,

  // PARTITION STATIONS
  input  logic [PARTS-1:0] station_valid,
  input  logic [127:0] station_data [PARTS],
  output logic [PARTS-1:0] credit
);

  logic [7:0]       order;
  logic [1:0]       last_slot;
  logic [5:0]       beats;
  logic [1:0]       slot;
  logic [5:0]       beat;
  logic             loading;
  logic [7:0]       remaining;
  logic [1:0]       current;
  logic [PARTS-1:0] not_empty;
  logic [127:0]     heads [PARTS];
  logic [PARTS-1:0] pop;
  logic             valid_q;
  logic             leave;
  logic             load;
  logic             out_clk;

  // QUEUES
  for (genvar p = 0; p < PARTS; p++) begin : g_queue
    egress_queue u_queue (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .push      (station_valid[p]),
      .push_data (station_data[p]),
      .pop       (pop[p]),
      .not_empty (not_empty[p]),
      .head      (heads[p])
    );
  end

  // Reset must close the port at once, before the block reset register follows. The
  // asynchronous reset only masks the pin, so no register sees the raw reset.
  assign out_valid = valid_q & rst_async_n;
  assign leave = valid_q & out_ready;

  // DRAIN ORDER
  assign current = order[2*slot +: 2];
  assign load = loading && not_empty[current] && (!valid_q || out_ready);

  always_comb begin
    pop = '0;
    pop[current] = load;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order <= '0;
      last_slot <= '0;
      beats <= '0;
      slot <= '0;
      beat <= '0;
      loading <= 1'b0;
      remaining <= '0;
    end else if (ctx_load) begin
      order <= ctx_out_order;
      last_slot <= ctx_out_parts;
      beats <= ctx_out_beats;
      slot <= '0;
      beat <= '0;
      loading <= ctx_out_beats != '0;
      remaining <= 8'(ctx_out_beats) * (8'(ctx_out_parts) + 8'd1);
    end else begin
      if (load) begin
        if (beat == beats - 6'd1) begin
          beat <= '0;
          slot <= slot + 2'd1;
          if (slot == last_slot)
            loading <= 1'b0;
        end else begin
          beat <= beat + 6'd1;
        end
      end
      if (leave)
        remaining <= remaining - 8'd1;
    end
  end

  assign busy = remaining != '0;

  // CREDIT PULSES
  always_ff @(posedge clk) begin
    if (!rst_n)
      credit <= '0;
    else
      credit <= pop;
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n)
      valid_q <= 1'b0;
    else if (load)
      valid_q <= 1'b1;
    else if (leave)
      valid_q <= 1'b0;
  end

  clock_gate u_out_gate (
    .clk     (clk),
    .en      (load),
    .test_en (scan_en),
    .gclk    (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= heads[current];
  end

endmodule
