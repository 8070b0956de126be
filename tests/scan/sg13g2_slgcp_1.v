// The Liberty view of this cell is a statetable, which read_liberty leaves
// out, so the latch and gate are written here.
module sg13g2_slgcp_1 (
  output wire GCLK,
  input  wire GATE,
  input  wire SCE,
  input  wire CLK
);

  reg open;

  always @*
    if (!CLK)
      open = GATE | SCE;

  assign GCLK = CLK & open;

endmodule
