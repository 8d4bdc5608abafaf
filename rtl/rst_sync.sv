// Reset synchronizer

module rst_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic meta;
  logic sync;

  // sample the pin on both edges of the reset
  always_ff @(posedge clk) begin
    meta <= rst_n_in;
    sync <= meta;
  end

  // pass the pin through in test mode so scan controls the reset
  assign rst_n_out = test_mode ? rst_n_in : sync;

endmodule
