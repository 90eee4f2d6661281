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
  logic [1:0]  used_q;              // output, skid and reads in flight
  logic        fill_q;
  logic [1:0]  fill_bank_q;
  logic        depart_q;
  logic [1:0]  skid_count_q;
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
  // The ready input only reaches clock-gate enables, pointers and valid bits,
  // never a data multiplexer, because the input budget leaves little time
  // after the neighbour's flip-flop.
  logic [1:0][63:0] skid;
  logic             skid_write_ptr_q;
  logic             skid_read_ptr_q;
  logic             out_valid;
  logic             out_load;
  logic             have_next;
  logic [63:0]      next_data;
  logic             skid_write;
  logic             skid_take;
  logic             west_clk;
  logic             east_clk;
  logic             skid_any;
  logic             write_if_load;
  logic [1:0]       count_if_load;
  logic [1:0]       count_if_hold;

  assign land_data = bank_rdata[fill_bank_q];
  assign out_valid = west_valid_q || east_valid_q;
  assign depart = (west_valid_q && west_out_ready) || (east_valid_q && east_out_ready);
  assign out_load = depart || !out_valid;

  // Next states are formed for both values of out_load, which picks one.
  assign skid_any = skid_count_q != 2'd0;
  assign write_if_load = fill_q && skid_any;
  assign count_if_load = skid_any ? skid_count_q - 2'd1 + 2'(fill_q) : 2'd0;
  assign count_if_hold = skid_count_q + 2'(fill_q);
  assign skid_write = out_load ? write_if_load : fill_q;
  assign skid_take = out_load && skid_any;
  assign have_next = skid_any || fill_q;
  assign next_data = skid_any ? skid[skid_read_ptr_q] : land_data;

  for (genvar i = 0; i < 2; i++) begin : g_skid
    logic        skid_clk;
    logic [63:0] skid_q;

    clock_gate u_gate (
      .clk     (clk),
      .en      (skid_write && (skid_write_ptr_q == 1'(i))),
      .test_en (scan_en),
      .gclk    (skid_clk)
    );

    always_ff @(posedge skid_clk) begin
      skid_q <= land_data;
    end

    assign skid[i] = skid_q;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      skid_count_q <= 2'd0;
      skid_write_ptr_q <= 1'b0;
      skid_read_ptr_q <= 1'b0;
      west_valid_q <= 1'b0;
      east_valid_q <= 1'b0;
    end else begin
      skid_count_q <= out_load ? count_if_load : count_if_hold;
      if (skid_write)
        skid_write_ptr_q <= !skid_write_ptr_q;
      if (skid_take)
        skid_read_ptr_q <= !skid_read_ptr_q;
      if (out_load) begin
        west_valid_q <= !east_q && have_next;
        east_valid_q <= east_q && have_next;
      end
    end
  end

  // OUTPUT REGISTERS
  clock_gate u_west_gate (
    .clk     (clk),
    .en      (out_load && have_next && !east_q),
    .test_en (scan_en),
    .gclk    (west_clk)
  );

  clock_gate u_east_gate (
    .clk     (clk),
    .en      (out_load && have_next && east_q),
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
