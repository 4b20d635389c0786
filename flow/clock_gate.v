// clock gate that synthesis puts in place of a load enable; where the registers sat below one of the
// design's own gates, this gate takes that gate's clock and enable instead, so no gate drives another
module scr_enable_gate (
  input  CLK,
  input  GATE,
  input  UPPER,
  input  SCE,
  output GCLK
);

  sg13g2_slgcp_1 u_icg (
    .CLK  (CLK),
    .GATE (GATE & UPPER),
    .SCE  (SCE),
    .GCLK (GCLK)
  );

endmodule
