// Sixteen-entry complex register file with a lane write port and a shared-unit write port.
module lane_regfile (
  input  logic        clk,
  input  logic        scan_en,

  input  logic [3:0]  read_index,
  output logic [31:0] read_data,

  input  logic        lane_write,
  input  logic [3:0]  lane_index,
  input  logic [31:0] lane_data,

  input  logic        unit_write,
  input  logic [3:0]  unit_index,
  input  logic [31:0] unit_data
);

  logic [15:0][31:0] entry;

  // Pending bits keep the two ports off one entry in the same cycle.
  for (genvar i = 0; i < 16; i++) begin : g_entry
    logic lane_hit;
    logic unit_hit;
    logic        entry_clk;
    logic [31:0] entry_q;

    assign lane_hit = lane_write && (lane_index == 4'(i));
    assign unit_hit = unit_write && (unit_index == 4'(i));

    clock_gate u_gate (
      .clk     (clk),
      .en      (lane_hit || unit_hit),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= lane_hit ? lane_data : unit_data;
    end

    assign entry[i] = entry_q;
  end

  assign read_data = entry[read_index];

endmodule
