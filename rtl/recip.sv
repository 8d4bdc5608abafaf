// Reciprocal of a diagonal element

module recip
  import stap_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    start,
  input  logic [W-1:0]            r,
  output logic                    done,
  output logic [W-2:0]            q,
  output logic signed [EXP_W-1:0] er
);

  localparam int STEPS = W - 1;

  logic [W-1:0]   r_hold;
  logic [W-2:0]   divisor;
  logic [W:0]     remainder;
  logic [W-2:0]   quotient;
  logic           is_zero;
  logic [4:0]     count;
  logic           normalizing;

  // bit length of r, below 2^17 by the rotation format
  logic [4:0]     length;
  logic [W-2:0]   scaled;

  always_comb begin
    length = '0;
    for (int i = 0; i < W - 1; i++) begin
      if (r_hold[i]) begin
        length = 5'(i + 1);
      end
    end
    scaled = (W-1)'(r_hold << (5'(W - 1) - length));
  end

  // one quotient bit a cycle, restoring
  logic [W:0]     doubled;
  logic [W:0]     reduced;

  assign doubled = remainder << 1;
  assign reduced = doubled - (W+1)'(divisor);

  always_ff @(posedge clk) begin
    if (start) begin
      r_hold <= r;
    end

    if (normalizing) begin
      divisor <= scaled;
      is_zero <= (length == 5'd0);
      er <= -EXP_W'(4) - EXP_W'(length);
      remainder <= (W+1)'(1) << (W - 2);
      quotient <= '0;
    end else if (count != 5'd0) begin
      if (!reduced[W]) begin
        remainder <= reduced;
        quotient <= {quotient[W-3:0], 1'b1};
      end else begin
        remainder <= doubled;
        quotient <= {quotient[W-3:0], 1'b0};
      end
    end
  end

  // Divide 2^33 by a divisor of 2^16 exactly: the remainder starts equal to the
  // divisor, so every bit comes out one and the quotient is the clamp 2^17 - 1.
  assign q = is_zero ? '0 : quotient;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      normalizing <= 1'b0;
      count <= '0;
      done <= 1'b0;
    end else begin
      normalizing <= start;
      done <= (count == 5'd1);
      if (normalizing) begin
        count <= 5'(STEPS);
      end else if (count != 5'd0) begin
        count <= count - 5'd1;
      end
    end
  end

endmodule
