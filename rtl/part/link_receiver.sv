// Neighbour link receiver that writes the incoming words from r_base upward.
module link_receiver
  import sarangi_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         start,
  // Each unit reads only its own fields of the context.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] ctx,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0]   part_id,

  input  logic         west_in_valid,
  input  logic [63:0]  west_in_data,
  output logic         west_in_ready,
  input  logic         east_in_valid,
  input  logic [63:0]  east_in_data,
  output logic         east_in_ready,

  output logic         write_req,
  output logic [9:0]   write_addr,
  output logic [63:0]  write_data,
  input  logic         write_grant,

  output logic         idle
);

  localparam int DEPTH = 4;

  logic [2:0]              op;
  logic [3:0]              part_mask;
  logic                    from_west;
  logic                    from_east;
  logic                    west_valid_q;
  logic [63:0]             west_data_q;
  logic                    east_valid_q;
  logic [63:0]             east_data_q;
  logic                    west_ready_q;
  logic                    east_ready_q;
  logic                    west_taken_q;       // ready as seen by the last input sample
  logic                    east_taken_q;
  logic                    west_q;             // words come from the west this context
  logic                    east_q;
  logic [9:0]              words_left_q;
  logic [9:0]              addr_q;
  logic [DEPTH-1:0][63:0]  word;
  logic [1:0]              write_ptr_q;
  logic [1:0]              read_ptr_q;
  logic [2:0]              count_q;
  logic [2:0]              count_next;
  logic                    push;
  logic                    pop;
  logic [63:0]             push_data;
  logic                    space;

  assign op = ctx[CTX_OP_LSB +: 3];
  assign part_mask = ctx[CTX_PART_MASK_LSB +: 4];
  assign from_west = (op == OP_LINK_EAST) && (part_id != 2'd0) && part_mask[part_id - 2'd1];
  assign from_east = (op == OP_LINK_WEST) && (part_id != 2'd3) && part_mask[part_id + 2'd1];

  // PORT REGISTERS
  always_ff @(posedge clk) begin
    west_data_q <= west_in_data;
    east_data_q <= east_in_data;
  end

  // ACCEPT
  assign push = (west_valid_q && west_taken_q) || (east_valid_q && east_taken_q);
  assign push_data = west_taken_q ? west_data_q : east_data_q;
  assign pop = write_grant;
  assign count_next = count_q + 3'(push) - 3'(pop);

  // A word may still arrive for each cycle that ready was high, so ready
  // stays low unless the buffer can take that word and one more.
  assign space = (count_next + 3'(west_ready_q || east_ready_q)) < 3'(DEPTH);

  always_ff @(posedge clk) begin
    if (reset) begin
      west_valid_q <= 1'b0;
      east_valid_q <= 1'b0;
      west_ready_q <= 1'b0;
      east_ready_q <= 1'b0;
      west_taken_q <= 1'b0;
      east_taken_q <= 1'b0;
      west_q <= 1'b0;
      east_q <= 1'b0;
      words_left_q <= 10'd0;
      write_ptr_q <= 2'd0;
      read_ptr_q <= 2'd0;
      count_q <= 3'd0;
    end else begin
      west_valid_q <= west_in_valid;
      east_valid_q <= east_in_valid;
      west_ready_q <= west_q && (words_left_q != 10'd0) && space;
      east_ready_q <= east_q && (words_left_q != 10'd0) && space;
      west_taken_q <= west_ready_q;
      east_taken_q <= east_ready_q;
      if (start) begin
        west_q <= from_west;
        east_q <= from_east;
      end
      if (start)
        words_left_q <= (from_west || from_east) ? ctx[CTX_COUNT_LSB +: 10] : 10'd0;
      else if (pop)
        words_left_q <= words_left_q - 10'd1;
      if (push)
        write_ptr_q <= write_ptr_q + 2'd1;
      if (pop)
        read_ptr_q <= read_ptr_q + 2'd1;
      count_q <= count_next;
    end
  end

  // WORD BUFFER
  for (genvar i = 0; i < DEPTH; i++) begin : g_word
    logic        word_clk;
    logic [63:0] word_q;

    clock_gate u_gate (
      .clk     (clk),
      .en      (push && (write_ptr_q == 2'(i))),
      .test_en (scan_en),
      .gclk    (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word_q <= push_data;
    end

    assign word[i] = word_q;
  end

  always_ff @(posedge clk) begin
    if (start)
      addr_q <= ctx[CTX_R_BASE_LSB +: 10];
    else if (pop)
      addr_q <= addr_q + 10'd1;
  end

  assign write_req = count_q != 3'd0;
  assign write_addr = addr_q;
  assign write_data = word[read_ptr_q];
  assign west_in_ready = west_ready_q;
  assign east_in_ready = east_ready_q;
  assign idle = words_left_q == 10'd0;

endmodule
