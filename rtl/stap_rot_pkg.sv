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
