// Complex multiply-accumulate

module cmac
  import stap_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    sv_valid,
  input  logic [CW-1:0]           sv_a,
  input  logic [CW-1:0]           sv_b,
  input  logic                    sv_conj,
  input  logic [5:0]              sv_shift,
  input  logic                    sv_load,
  input  logic                    sv_sub,
  input  logic                    sv_last,

  input  logic                    fl_valid,
  input  logic [CW-1:0]           fl_a,
  input  logic [CW-1:0]           fl_b,
  input  logic                    fl_conj,
  input  logic [5:0]              fl_shift,
  input  logic                    fl_load,
  input  logic                    fl_sub,
  input  logic                    fl_last,

  output logic signed [ACC_W-1:0] acc_i,
  output logic signed [ACC_W-1:0] acc_q,
  output logic                    sv_done,
  output logic                    fl_done
);

  localparam int P_W = 37;
  localparam int DIGITS = 10;
  localparam int ROWS = DIGITS + 1;
  localparam int P_LOW = 19;
  localparam int A_LOW = 24;

  // sign of a Booth digit, or of its negative when flip is set
  function automatic logic booth_negative(logic [2:0] triplet, logic flip);
    if (flip) begin
      return ~triplet[2] & (triplet[1] | triplet[0]);
    end
    return triplet[2] & ~(triplet[1] & triplet[0]);
  endfunction

  // radix-4 Booth row of x for one digit
  function automatic logic [P_W-1:0] booth_row(logic signed [W-1:0] x, logic [2:0] triplet,
                                               logic flip);
    logic              one;
    logic              two;
    logic signed [W:0] magnitude;
    one = triplet[1] ^ triplet[0];
    two = (triplet[2] & ~triplet[1] & ~triplet[0]) | (~triplet[2] & triplet[1] & triplet[0]);
    magnitude = '0;
    if (one) begin
      magnitude = (W+1)'(x);
    end else if (two) begin
      magnitude = {x, 1'b0};
    end
    if (booth_negative(triplet, flip)) begin
      magnitude = ~magnitude;
    end
    return P_W'(magnitude);
  endfunction

  function automatic logic [P_W-1:0] csa_sum(logic [P_W-1:0] a, logic [P_W-1:0] b,
                                             logic [P_W-1:0] c);
    return a ^ b ^ c;
  endfunction

  function automatic logic [P_W-1:0] csa_carry(logic [P_W-1:0] a, logic [P_W-1:0] b,
                                               logic [P_W-1:0] c);
    logic [P_W-1:0] majority;
    majority = (a & b) | (a & c) | (b & c);
    return majority << 1;
  endfunction

  // select the requesting unit
  logic          in_valid;
  logic [CW-1:0] in_a;
  logic [CW-1:0] in_b;
  logic          in_conj;
  logic [5:0]    in_shift;
  logic          in_load;
  logic          in_sub;
  logic          in_last;

  always_comb begin
    in_valid = sv_valid | fl_valid;
    if (sv_valid) begin
      in_a = sv_a;
      in_b = sv_b;
      in_conj = sv_conj;
      in_shift = sv_shift;
      in_load = sv_load;
      in_sub = sv_sub;
      in_last = sv_last;
    end else begin
      in_a = fl_a;
      in_b = fl_b;
      in_conj = fl_conj;
      in_shift = fl_shift;
      in_load = fl_load;
      in_sub = fl_sub;
      in_last = fl_last;
    end
  end

  // stage 1: operands
  logic signed [W-1:0] s1_ai;
  logic signed [W-1:0] s1_aq;
  logic signed [W-1:0] s1_bi;
  logic signed [W-1:0] s1_bq;
  logic                s1_conj;
  logic                s1_valid;
  logic                s1_owner;
  logic [5:0]          s1_shift;
  logic                s1_load;
  logic                s1_sub;
  logic                s1_last;

  always_ff @(posedge clk) begin
    s1_ai <= $signed(in_a[CW-1:W]);
    s1_aq <= $signed(in_a[W-1:0]);
    s1_bi <= $signed(in_b[CW-1:W]);
    s1_bq <= $signed(in_b[W-1:0]);
    s1_conj <= in_conj;
    s1_owner <= sv_valid;
    s1_shift <= in_shift;
    s1_load <= in_load;
    s1_sub <= in_sub;
    s1_last <= in_last;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= in_valid;
    end
  end

  // stage 2: Booth rows of both products of a component, reduced to carry-save form
  localparam int TREE_ROWS = 2 * ROWS;
  localparam int LEVELS = 7;

  // rows left after a number of 3:2 levels, 22 15 10 7 5 4 3 2
  function automatic int level_rows(int level);
    int count;
    count = TREE_ROWS;
    for (int l = 0; l < level; l++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  logic signed [W-1:0] multiplicand [4];
  logic signed [W-1:0] multiplier [4];
  logic                flip [4];
  logic [P_W-1:0]      s2_sum [2];
  logic [P_W-1:0]      s2_carry [2];
  logic                s2_valid;
  logic                s2_owner;
  logic [5:0]          s2_shift;
  logic                s2_load;
  logic                s2_sub;
  logic                s2_last;

  // PI = aI bI - aQ bQ and PQ = aI bQ + aQ bI, with the signs of the aQ terms
  // swapped for the conjugate. A minus is taken by negating the Booth digits of
  // the multiplier, so no operand is negated.
  assign multiplicand[0] = s1_ai;
  assign multiplicand[1] = s1_aq;
  assign multiplicand[2] = s1_ai;
  assign multiplicand[3] = s1_aq;
  assign multiplier[0] = s1_bi;
  assign multiplier[1] = s1_bq;
  assign multiplier[2] = s1_bq;
  assign multiplier[3] = s1_bi;
  assign flip[0] = 1'b0;
  assign flip[1] = ~s1_conj;
  assign flip[2] = 1'b0;
  assign flip[3] = s1_conj;

  for (genvar p = 0; p < 4; p++) begin : gen_product
    logic [2*DIGITS:0] digits;
    logic [P_W-1:0]    rows [ROWS];

    // form the rows, the negation ones in a row of their own
    assign digits = {multiplier[p][W-1], multiplier[p][W-1], multiplier[p], 1'b0};

    always_comb begin
      rows[DIGITS] = '0;
      for (int j = 0; j < DIGITS; j++) begin
        rows[j] = booth_row(multiplicand[p], digits[2*j +: 3], flip[p]) << (2 * j);
        rows[DIGITS][2*j] = booth_negative(digits[2*j +: 3], flip[p]);
      end
    end
  end

  for (genvar part = 0; part < 2; part++) begin : gen_component
    logic [P_W-1:0] tree [LEVELS+1][TREE_ROWS];

    // reduce 22 rows to two, passing the rows left over at each level
    always_comb begin
      for (int l = 0; l <= LEVELS; l++) begin
        for (int r = 0; r < TREE_ROWS; r++) begin
          tree[l][r] = '0;
        end
      end
      for (int r = 0; r < ROWS; r++) begin
        tree[0][r] = gen_product[2*part].rows[r];
        tree[0][ROWS+r] = gen_product[2*part+1].rows[r];
      end
      for (int l = 0; l < LEVELS; l++) begin
        for (int g = 0; g < level_rows(l) / 3; g++) begin
          tree[l+1][2*g] = csa_sum(tree[l][3*g], tree[l][3*g+1], tree[l][3*g+2]);
          tree[l+1][2*g+1] = csa_carry(tree[l][3*g], tree[l][3*g+1], tree[l][3*g+2]);
        end
        for (int r = 3 * (level_rows(l) / 3); r < level_rows(l); r++) begin
          tree[l+1][r - level_rows(l) / 3] = tree[l][r];
        end
      end
    end

    always_ff @(posedge clk) begin
      s2_sum[part] <= tree[LEVELS][0];
      s2_carry[part] <= tree[LEVELS][1];
    end
  end

  always_ff @(posedge clk) begin
    s2_owner <= s1_owner;
    s2_shift <= s1_shift;
    s2_load <= s1_load;
    s2_sub <= s1_sub;
    s2_last <= s1_last;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  // Add the carry-save pair over two stages, low bits first, with the carry
  // between the halves registered. One carry chain over all 37 bits does not fit
  // a cycle once the wires are placed.
  logic [P_LOW-1:0]     s3_low [2];
  logic                 s3_carry [2];
  logic [P_W-P_LOW-1:0] s3_high_sum [2];
  logic [P_W-P_LOW-1:0] s3_high_carry [2];
  logic                 s3_valid;
  logic                 s3_owner;
  logic [5:0]           s3_shift;
  logic                 s3_load;
  logic                 s3_sub;
  logic                 s3_last;

  // stage 3: low half of the product add
  for (genvar part = 0; part < 2; part++) begin : gen_low_add
    logic [P_LOW:0] low_total;

    assign low_total = {1'b0, s2_sum[part][P_LOW-1:0]} + {1'b0, s2_carry[part][P_LOW-1:0]};

    always_ff @(posedge clk) begin
      s3_low[part] <= low_total[P_LOW-1:0];
      s3_carry[part] <= low_total[P_LOW];
      s3_high_sum[part] <= s2_sum[part][P_W-1:P_LOW];
      s3_high_carry[part] <= s2_carry[part][P_W-1:P_LOW];
    end
  end

  always_ff @(posedge clk) begin
    s3_owner <= s2_owner;
    s3_shift <= s2_shift;
    s3_load <= s2_load;
    s3_sub <= s2_sub;
    s3_last <= s2_last;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  // stage 4: high half of the product add
  logic signed [P_W-1:0] s4_product [2];
  logic                  s4_valid;
  logic                  s4_owner;
  logic [5:0]            s4_shift;
  logic                  s4_load;
  logic                  s4_sub;
  logic                  s4_last;

  for (genvar part = 0; part < 2; part++) begin : gen_high_add
    always_ff @(posedge clk) begin
      s4_product[part] <= {s3_high_sum[part] + s3_high_carry[part]
                           + (P_W-P_LOW)'(s3_carry[part]), s3_low[part]};
    end
  end

  always_ff @(posedge clk) begin
    s4_owner <= s3_owner;
    s4_shift <= s3_shift;
    s4_load <= s3_load;
    s4_sub <= s3_sub;
    s4_last <= s3_last;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
    end
  end

  // stage 5: shift the product, clamped at its own width
  logic [5:0]            limited_shift;
  logic signed [P_W-1:0] s5_pi;
  logic signed [P_W-1:0] s5_pq;
  logic                  s5_valid;
  logic                  s5_owner;
  logic                  s5_load;
  logic                  s5_sub;
  logic                  s5_last;

  assign limited_shift = (s4_shift > 6'(P_W - 1)) ? 6'(P_W - 1) : s4_shift;

  // Invert a subtracted term here, so the accumulate stages hold only the adders.
  logic signed [P_W-1:0] shifted_pi;
  logic signed [P_W-1:0] shifted_pq;

  assign shifted_pi = s4_product[0] >>> limited_shift;
  assign shifted_pq = s4_product[1] >>> limited_shift;

  always_ff @(posedge clk) begin
    s5_pi <= s4_sub ? ~shifted_pi : shifted_pi;
    s5_pq <= s4_sub ? ~shifted_pq : shifted_pq;
    s5_owner <= s4_owner;
    s5_load <= s4_load;
    s5_sub <= s4_sub;
    s5_last <= s4_last;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s5_valid <= 1'b0;
    end else begin
      s5_valid <= s4_valid;
    end
  end

  // Accumulate over two stages, the low half a cycle ahead of the high half with
  // its carry registered. The running low half is copied to the output with the
  // high half, because the next operation may overwrite it in the same cycle.
  localparam int A_HIGH = ACC_W - A_LOW;

  logic [A_LOW-1:0]        low_i;
  logic [A_LOW-1:0]        low_q;
  logic [A_LOW-1:0]        out_low_i;
  logic [A_LOW-1:0]        out_low_q;
  logic [A_HIGH-1:0]       high_i;
  logic [A_HIGH-1:0]       high_q;
  logic                    s6_carry_i;
  logic                    s6_carry_q;
  logic [P_W-A_LOW-1:0]    s6_term_i;
  logic [P_W-A_LOW-1:0]    s6_term_q;
  logic                    s6_valid;
  logic                    s6_owner;
  logic                    s6_load;
  logic                    s6_last;

  // stage 6: low half
  logic [A_LOW-1:0] low_base_i;
  logic [A_LOW-1:0] low_base_q;
  logic [A_LOW:0]   low_total_i;
  logic [A_LOW:0]   low_total_q;

  assign low_base_i = s5_load ? '0 : low_i;
  assign low_base_q = s5_load ? '0 : low_q;
  assign low_total_i = {1'b0, low_base_i} + {1'b0, s5_pi[A_LOW-1:0]} + (A_LOW+1)'(s5_sub);
  assign low_total_q = {1'b0, low_base_q} + {1'b0, s5_pq[A_LOW-1:0]} + (A_LOW+1)'(s5_sub);

  always_ff @(posedge clk) begin
    if (s5_valid) begin
      low_i <= low_total_i[A_LOW-1:0];
      low_q <= low_total_q[A_LOW-1:0];
    end
    s6_carry_i <= low_total_i[A_LOW];
    s6_carry_q <= low_total_q[A_LOW];
    s6_term_i <= s5_pi[P_W-1:A_LOW];
    s6_term_q <= s5_pq[P_W-1:A_LOW];
    s6_owner <= s5_owner;
    s6_load <= s5_load;
    s6_last <= s5_last;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s6_valid <= 1'b0;
    end else begin
      s6_valid <= s5_valid;
    end
  end

  // stage 7: high half
  logic [A_HIGH-1:0] high_base_i;
  logic [A_HIGH-1:0] high_base_q;

  assign high_base_i = s6_load ? '0 : high_i;
  assign high_base_q = s6_load ? '0 : high_q;

  always_ff @(posedge clk) begin
    if (s6_valid) begin
      high_i <= high_base_i + A_HIGH'($signed(s6_term_i)) + A_HIGH'(s6_carry_i);
      high_q <= high_base_q + A_HIGH'($signed(s6_term_q)) + A_HIGH'(s6_carry_q);
      out_low_i <= low_i;
      out_low_q <= low_q;
    end
  end

  assign acc_i = {high_i, out_low_i};
  assign acc_q = {high_q, out_low_q};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sv_done <= 1'b0;
      fl_done <= 1'b0;
    end else begin
      sv_done <= s6_valid & s6_last & s6_owner;
      fl_done <= s6_valid & s6_last & ~s6_owner;
    end
  end

  // The sequencers never start an operation together. Check only once a reset
  // has been seen, because the flops start at random in a gate-level run and
  // rst_n can be high before any reset has acted.
  logic reset_seen = 1'b0;
  always_ff @(posedge clk) reset_seen <= reset_seen | !rst_n;

  always_comb begin
    assert (!(reset_seen && rst_n && sv_valid && fl_valid));
  end

endmodule
