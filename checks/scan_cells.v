// Clock gate models for netlist simulation

// Reading the Liberty files gives no model of the integrated clock gates, whose function is a
// state table. The latch is open while CLK is low, so the enable is held through the high phase.
module sg13g2_slgcp_1 (GATE, SCE, CLK, GCLK);
  input GATE;
  input SCE;
  input CLK;
  output GCLK;
  reg enable_latch;

  always @*
    if (!CLK) enable_latch = GATE | SCE;

  assign GCLK = CLK & enable_latch;
endmodule

module sg13g2_lgcp_1 (GATE, CLK, GCLK);
  input GATE;
  input CLK;
  output GCLK;
  reg enable_latch;

  always @*
    if (!CLK) enable_latch = GATE;

  assign GCLK = CLK & enable_latch;
endmodule
