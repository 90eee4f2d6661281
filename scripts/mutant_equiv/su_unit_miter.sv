// Design and mutated shared unit side by side on the same inputs.
module su_unit_miter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        issue_valid,
  input  logic        issue_host,
  input  logic        issue_write,
  input  logic [7:0]  issue_index,
  input  logic [3:0]  issue_lane,
  input  logic [3:0]  issue_dest,
  input  logic        issue_op,
  input  logic        issue_invalid,
  input  logic [15:0] issue_mant,
  input  logic [4:0]  issue_exp,
  input  logic [31:0] host_wdata
);

  logic        done_a, done_b;
  logic        valid_a, valid_b;
  logic [31:0] rdata_a, rdata_b;
  logic [3:0]  lane_a, lane_b;
  logic [3:0]  dest_a, dest_b;
  logic [21:0] data_a, data_b;

  su_unit u_design (
    .clk, .rst_n, .issue_valid, .issue_host, .issue_write, .issue_index, .issue_lane, .issue_dest,
    .issue_op, .issue_invalid, .issue_mant, .issue_exp, .host_wdata,
    .host_done (done_a), .host_rdata (rdata_a),
    .rsp_valid (valid_a), .rsp_lane (lane_a), .rsp_dest (dest_a), .rsp_data (data_a)
  );

  su_unit_mutant u_mutant (
    .clk, .rst_n, .issue_valid, .issue_host, .issue_write, .issue_index, .issue_lane, .issue_dest,
    .issue_op, .issue_invalid, .issue_mant, .issue_exp, .host_wdata,
    .host_done (done_b), .host_rdata (rdata_b),
    .rsp_valid (valid_b), .rsp_lane (lane_b), .rsp_dest (dest_b), .rsp_data (data_b)
  );

  // START IN RESET
  logic started = 1'b0;

  always_ff @(posedge clk)
    started <= 1'b1;

  always_comb
    if (!started)
      assume (!rst_n);

  // RESPONSE AS A PARTITION READS IT
  // The seed macros stand as two separate black boxes, so the data bits are not compared.
  always_comb
    if (started) begin
      assert (valid_a == valid_b);
      assert (done_a == done_b);
      assert (!valid_a || lane_a == lane_b);
      assert (!valid_a || dest_a == dest_b);
    end

endmodule
