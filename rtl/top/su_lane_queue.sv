// Four-entry request queue of one lane at the shared units.
module su_lane_queue
  import sarangi_pkg::*;
#(
  parameter int WIDTH = 27
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             check_n,       // reset pin as driven; checks only
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head
);

  localparam int DEPTH = SU_QUEUE_DEPTH;
  localparam int INDEX_BITS = $clog2(DEPTH);

  logic [INDEX_BITS-1:0] write_index;
  logic [INDEX_BITS-1:0] read_index;
  logic [INDEX_BITS:0]   count;
  logic [WIDTH-1:0]      entries [DEPTH];

  // POINTERS
  // The grant arrives late in the cycle, so a pop moves only the read pointer.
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
      count <= count + (INDEX_BITS+1)'(push) - (INDEX_BITS+1)'(pop);
    end
  end

  assign head_valid = count != '0;
  assign head = entries[read_index];

  // STORAGE
  always_ff @(posedge clk) begin
    if (push)
      entries[write_index] <= push_data;
  end

  // CREDIT DISCIPLINE
  assert property (@(posedge clk) disable iff (!rst_n || !check_n) !(push && !pop && count == (INDEX_BITS+1)'(DEPTH)))
    else $error("shared-unit request queue overflow");

endmodule
