// Functional model of the kit's integrated clock gate, for the survivor proofs.
module sg13g2_slgcp_1 (
  output GCLK,
  input  CLK,
  input  GATE,
  input  SCE
);

  reg open;

  always @* if (!CLK) open = GATE | SCE;

  assign GCLK = CLK & open;

endmodule
