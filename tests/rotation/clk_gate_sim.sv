// Clock-gate cell model

module sg13g2_slgcp_1 (output logic GCLK, input logic GATE, input logic CLK, input logic SCE);
  logic en;

  // latch the enable while the clock is low
  always_latch if (!CLK) en = GATE | SCE;
  assign GCLK = CLK & en;
endmodule
