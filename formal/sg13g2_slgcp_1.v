// Clock gate cell model

// The kit's latch-based gate by its function: the latch is open while CLK
// is low and holds GATE | SCE, and GCLK is CLK AND the latch.
module sg13g2_slgcp_1 (
  output GCLK,
  input  GATE,
  input  CLK,
  input  SCE
);

  reg enable_latched;

  always @*
    if (!CLK)
      enable_latched = GATE | SCE;

  assign GCLK = CLK & enable_latched;

endmodule
