// Simulation model of the integrated clock gate, which a Liberty-derived
// cell model leaves out (its latch is a statetable). Written from the
// Liberty's description of sg13g2_slgcp_1: a latch, open while CLK is low,
// holds GATE or SCE, and GCLK is CLK and the latched enable.
// Used by scripts/scan_shift.sh beside the models that Yosys derives from
// the Liberty, whose flops update their outputs non-blocking, so that a
// zero-delay clock tree cannot race a chain.
module sg13g2_slgcp_1 (GATE, SCE, CLK, GCLK);
  input  GATE;
  input  SCE;
  input  CLK;
  output GCLK;

  reg enable_latched;

  always @(CLK or GATE or SCE)
    if (!CLK) enable_latched <= GATE | SCE;

  assign GCLK = CLK & enable_latched;
endmodule
