// Behavioral stand-in for the sg13g2_slgcp_1 clock-gate cell, used only by
// the rotation harness: latch open while the clock is low.
module sg13g2_slgcp_1 (output logic GCLK, input logic GATE, input logic CLK, input logic SCE);
  logic en;
  always_latch if (!CLK) en = GATE | SCE;
  assign GCLK = CLK & en;
endmodule
