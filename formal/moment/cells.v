// Kit cell models for the proofs

// Clock gate, as in the kit's Verilog model: a latch that is open while CLK
// is low, holding GATE | SCE, and an AND with CLK
module sg13g2_slgcp_1 (
  output wire GCLK,
  input  wire CLK,
  input  wire GATE,
  input  wire SCE
);

  reg state;

  always @*
    if (!CLK)
      state = GATE | SCE;

  assign GCLK = CLK & state;

endmodule

// Lane table macro, ports only
// The proofs cut every lane, so no macro output is used.
module RM_IHPSG13_1P_512x16_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [8:0]  A_ADDR,
  input  wire [15:0] A_DIN,
  input  wire        A_DLY,
  output wire [15:0] A_DOUT,
  input  wire [15:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [8:0]  A_BIST_ADDR,
  input  wire [15:0] A_BIST_DIN,
  input  wire [15:0] A_BIST_BM
);

endmodule
