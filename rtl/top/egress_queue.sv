// Egress beat queue of one partition, as deep as the partition's egress credits.
module egress_queue
  import sarangi_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         push,
  input  logic [127:0] push_data,
  input  logic         pop,
  output logic         not_empty,
  output logic [127:0] head
);

  localparam int DEPTH = EGRESS_CREDITS;
  localparam int INDEX_BITS = $clog2(DEPTH);

  logic [INDEX_BITS-1:0] write_index;
  logic [INDEX_BITS-1:0] read_index;
  logic [INDEX_BITS:0]   count;
  logic [127:0]          entries [DEPTH];

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index <= '0;
      count <= '0;
    end else begin
      if (push)
        write_index <= write_index + 1'b1;
      if (pop)
        read_index <= read_index + 1'b1;
      count <= count + {{INDEX_BITS{1'b0}}, push} - {{INDEX_BITS{1'b0}}, pop};
    end
  end

  assign not_empty = count != '0;
  assign head = entries[read_index];

  // STORAGE
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic         entry_clk;
    logic [127:0] word;

    clock_gate u_gate (
      .clk     (clk),
      .en      (push && write_index == INDEX_BITS'(e)),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= push_data;
    end

    assign entries[e] = word;
  end

endmodule
