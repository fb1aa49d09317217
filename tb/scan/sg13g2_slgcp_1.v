// Clock gate cell model

// Logic function of the kit's sg13g2_slgcp_1 (latch_posedge_precontrol),
// which the model built from the Liberty leaves out.
module sg13g2_slgcp_1 (
  input  GATE,
  input  SCE,
  input  CLK,
  output GCLK
);

  reg enable_latch;

  // open the latch while the clock is low
  always @*
    if (!CLK)
      enable_latch = GATE | SCE;

  assign GCLK = CLK & enable_latch;

endmodule
