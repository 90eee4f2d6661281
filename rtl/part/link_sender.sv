// Neighbour link sender with an output register and a two-entry skid buffer.
module link_sender
  import sarangi_pkg::*;
(
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             start,
  // Each unit reads only its own fields of the context.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0]     ctx,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0]       part_id,

  output logic             read_req,
  output logic [9:0]       read_addr,
  input  logic             read_grant,
  input  logic [3:0][63:0] bank_rdata,

  output logic             west_out_valid,
  output logic [63:0]      west_out_data,
  input  logic             west_out_ready,
  output logic             east_out_valid,
  output logic [63:0]      east_out_data,
  input  logic             east_out_ready,

  output logic             idle
);

  logic [2:0]  op;
  logic        sends;
  logic        east_q;              // this context sends east
  logic [9:0]  reads_left_q;
  logic [9:0]  sends_left_q;
  logic [9:0]  addr_q;
  logic [1:0]  used_q;              // output, slots and reads in flight
  logic        fill_q;
  logic [1:0]  fill_bank_q;
  logic        depart_q;
  logic        west_valid_q;
  logic [63:0] west_data_q;
  logic        east_valid_q;
  logic [63:0] east_data_q;
  logic        depart;
  logic [63:0] land_data;

  assign op = ctx[CTX_OP_LSB +: 3];
  assign sends = ctx[CTX_PART_MASK_LSB + int'(part_id)]
              && (((op == OP_LINK_EAST) && (part_id != 2'd3)) || ((op == OP_LINK_WEST) && (part_id != 2'd0)));

  // READS
  // A slot is freed one cycle after its word leaves, so the reservation
  // never depends on the ready input.
  assign read_req = (reads_left_q != 10'd0) && (used_q != 2'd3);
  assign read_addr = addr_q;

  always_ff @(posedge clk) begin
    if (start)
      addr_q <= ctx[CTX_A_BASE_LSB +: 10];
    else if (read_grant)
      addr_q <= addr_q + 10'd1;
    fill_bank_q <= addr_q[9:8];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      east_q <= 1'b0;
      reads_left_q <= 10'd0;
      sends_left_q <= 10'd0;
      used_q <= 2'd0;
      fill_q <= 1'b0;
      depart_q <= 1'b0;
    end else begin
      if (start)
        east_q <= op == OP_LINK_EAST;
      if (start)
        reads_left_q <= sends ? ctx[CTX_COUNT_LSB +: 10] : 10'd0;
      else if (read_grant)
        reads_left_q <= reads_left_q - 10'd1;
      if (start)
        sends_left_q <= sends ? ctx[CTX_COUNT_LSB +: 10] : 10'd0;
      else if (depart_q)
        sends_left_q <= sends_left_q - 10'd1;
      used_q <= used_q + 2'(read_grant) - 2'(depart_q);
      fill_q <= read_grant;
      depart_q <= depart;
    end
  end

  // SKID BUFFER
  // Every landing word is written into a slot, and the output register takes the
  // oldest word not yet loaded. The slot pointers follow the registered load, so
  // a ready input passes one gate before its flip-flop or clock-gate enable. A
  // slot stays held for the cycle after its word was loaded, which the three
  // reserved words of used_q leave room for in two slots.
  logic [1:0][63:0] slot;
  logic [1:0]       write_ptr_q;     // slot index and lap
  logic [1:0]       read_ptr_q;      // oldest word not loaded before the last edge
  logic [1:0]       next_ptr;        // oldest word not loaded now
  logic             load_q;          // the output register loaded at the last edge
  logic             stored;
  logic             have_next;
  logic [63:0]      next_data;
  logic             west_go;
  logic             east_go;
  logic             west_load;
  logic             east_load;
  logic             west_clk;
  logic             east_clk;

  assign land_data = bank_rdata[fill_bank_q];
  assign next_ptr = read_ptr_q + 2'(load_q);
  assign stored = next_ptr != write_ptr_q;
  assign have_next = stored || fill_q;
  assign next_data = stored ? slot[next_ptr[0]] : land_data;

  for (genvar i = 0; i < 2; i++) begin : g_slot
    logic        slot_clk;
    logic [63:0] slot_q;

    clock_gate u_gate (
      .clk     (clk),
      .en      (fill_q && (write_ptr_q[0] == 1'(i))),
      .test_en (scan_en),
      .gclk    (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_q <= land_data;
    end

    assign slot[i] = slot_q;
  end

  // READY
  assign west_go = !east_q && have_next;
  assign east_go = east_q && have_next;
  assign west_load = west_go && (west_out_ready || !west_valid_q);
  assign east_load = east_go && (east_out_ready || !east_valid_q);
  assign depart = (west_valid_q && west_out_ready) || (east_valid_q && east_out_ready);

  always_ff @(posedge clk) begin
    if (reset) begin
      write_ptr_q <= 2'd0;
      read_ptr_q <= 2'd0;
      load_q <= 1'b0;
      west_valid_q <= 1'b0;
      east_valid_q <= 1'b0;
    end else begin
      if (fill_q)
        write_ptr_q <= write_ptr_q + 2'd1;
      read_ptr_q <= next_ptr;
      load_q <= west_load || east_load;
      west_valid_q <= west_out_ready ? west_go : (west_valid_q || west_go);
      east_valid_q <= east_out_ready ? east_go : (east_valid_q || east_go);
    end
  end

  // OUTPUT REGISTERS
  clock_gate u_west_gate (
    .clk     (clk),
    .en      (west_load),
    .test_en (scan_en),
    .gclk    (west_clk)
  );

  clock_gate u_east_gate (
    .clk     (clk),
    .en      (east_load),
    .test_en (scan_en),
    .gclk    (east_clk)
  );

  always_ff @(posedge west_clk) begin
    west_data_q <= next_data;
  end

  always_ff @(posedge east_clk) begin
    east_data_q <= next_data;
  end

  assign west_out_valid = west_valid_q;
  assign west_out_data = west_data_q;
  assign east_out_valid = east_valid_q;
  assign east_out_data = east_data_q;
  assign idle = sends_left_q == 10'd0;

endmodule
