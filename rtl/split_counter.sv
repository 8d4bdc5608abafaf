// Cycle counter in two halves

module split_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        restart,
  input  logic        enable,
  output logic [31:0] count
);

  logic low_full;

  // carry into the upper half from a wide AND, so no carry ripples through all 32 bits
  assign low_full = &count[15:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count[15:0] <= '0;
    end else if (restart) begin
      count[15:0] <= 16'd1;
    end else if (enable) begin
      count[15:0] <= count[15:0] + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count[31:16] <= '0;
    end else if (restart) begin
      count[31:16] <= '0;
    end else if (enable && low_full) begin
      count[31:16] <= count[31:16] + 16'd1;
    end
  end

endmodule
