// Behavioural model of the gating cell: enable latch open while CLK is low.
module ICGx1_ASAP7_75t_R (
  CLK,
  ENA,
  SE,
  GCLK
);

  input  CLK;
  input  ENA;
  input  SE;
  output GCLK;

  reg enable_latched;

  always_latch begin
    if (!CLK)
      enable_latched = ENA | SE;
  end

  assign GCLK = CLK & enable_latched;

endmodule
