// Rotation arithmetic

package stap_rot_pkg;

  // micro-rotation k, d = 1 adds b >>> k to a
  // A subtract inverts the operand and sets the carry in, so each half is one
  // adder.
  function automatic logic [35:0] micro(input logic [17:0] a,
                                        input logic [17:0] b,
                                        input int unsigned k,
                                        input logic d);
    logic [17:0] sa, sb, na, nb;
    sa = 18'($signed(a) >>> k);
    sb = 18'($signed(b) >>> k);
    na = a + (sb ^ {18{~d}}) + {17'b0, ~d};
    nb = b + (sa ^ {18{d}}) + {17'b0, d};
    return {na, nb};
  endfunction

  // vectoring micro-rotation k, d = (b >= 0)
  // The sign of b' steers the next micro-rotation, so it is taken from a carry
  // tree over bits 16:0 instead of from the end of the ripple adder. The result
  // equals micro(a, b, k, ~b[17]).
  function automatic logic [35:0] vector_micro(input logic [17:0] a,
                                               input logic [17:0] b,
                                               input int unsigned k);
    logic        d;
    logic [17:0] sa, sb, y, g, p;
    logic [17:0] na;
    logic [16:0] nb;
    int unsigned width;
    d  = ~b[17];
    sa = 18'($signed(a) >>> k);
    sb = 18'($signed(b) >>> k);
    y  = sa ^ {18{d}};
    na = a + (sb ^ {18{~d}}) + {17'b0, ~d};
    nb = b[16:0] + y[16:0] + {16'b0, d};

    // seed the tree, carry in at position 0
    g = {b[16:0] & y[16:0], d};
    p = {b[16:0] ^ y[16:0], 1'b0};

    // merge neighbouring groups until one is left
    width = 18;
    for (int level = 0; level < 5; level++) begin
      for (int i = 0; i < 9; i++) begin
        if (2 * i + 1 < width) begin
          g[i] = g[2 * i + 1] | (p[2 * i + 1] & g[2 * i]);
          p[i] = p[2 * i + 1] & p[2 * i];
        end else if (2 * i < width) begin
          g[i] = g[2 * i];
          p[i] = p[2 * i];
        end
      end
      width = (width + 1) / 2;
    end

    return {na, b[17] ^ y[17] ^ g[0], nb};
  endfunction

  // gain compensation, (39797 v + 2^15) >>> 16
  function automatic logic [17:0] comp(input logic [17:0] v);
    logic signed [34:0] wide;
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [34:0] sum;   // bits 15:0 rounded off, bit 34 wraps
    /* verilator lint_on UNUSEDSIGNAL */
    wide = 35'($signed(v));
    sum = (wide <<< 15) + (wide <<< 13) - (wide <<< 10) - (wide <<< 7)
          - (wide <<< 3) - (wide <<< 1) - wide + 35'sd32768;
    return sum[33:16];
  endfunction

endpackage
