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

  // radix-4 Booth row of x for one digit of the second operand
  function automatic logic [P_W-1:0] booth_row(logic signed [W-1:0] x, logic [2:0] triplet);
    logic              one;
    logic              two;
    logic              negative;
    logic signed [W:0] magnitude;
    one = triplet[1] ^ triplet[0];
    two = (triplet[2] & ~triplet[1] & ~triplet[0]) | (~triplet[2] & triplet[1] & triplet[0]);
    negative = triplet[2] & ~(triplet[1] & triplet[0]);
    magnitude = '0;
    if (one) begin
      magnitude = (W+1)'(x);
    end else if (two) begin
      magnitude = {x, 1'b0};
    end
    if (negative) begin
      magnitude = ~magnitude;
    end
    return P_W'(magnitude);
  endfunction

  function automatic logic booth_negative(logic [2:0] triplet);
    return triplet[2] & ~(triplet[1] & triplet[0]);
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

  // Fold the sign of the cross terms into the second operand, so the rows only add.
  // PI = aI bI + aQ c and PQ = aI bQ + aQ d, with c = -bQ, d = bI, or c = bQ, d = -bI
  // for the conjugate.
  logic signed [W:0] in_bi;
  logic signed [W:0] in_bq;
  logic signed [W:0] neg_bi;
  logic signed [W:0] neg_bq;

  assign in_bi = (W+1)'($signed(in_b[CW-1:W]));
  assign in_bq = (W+1)'($signed(in_b[W-1:0]));
  assign neg_bi = -in_bi;
  assign neg_bq = -in_bq;

  // stage 1: operands
  logic signed [W-1:0] s1_ai;
  logic signed [W-1:0] s1_aq;
  logic signed [W:0]   s1_bi;
  logic signed [W:0]   s1_bq;
  logic signed [W:0]   s1_c;
  logic signed [W:0]   s1_d;
  logic                s1_valid;
  logic                s1_owner;
  logic [5:0]          s1_shift;
  logic                s1_load;
  logic                s1_sub;
  logic                s1_last;

  always_ff @(posedge clk) begin
    s1_ai <= $signed(in_a[CW-1:W]);
    s1_aq <= $signed(in_a[W-1:0]);
    s1_bi <= in_bi;
    s1_bq <= in_bq;
    s1_c <= in_conj ? in_bq : neg_bq;
    s1_d <= in_conj ? neg_bi : in_bi;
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
  logic signed [W:0]   multiplier [4];
  logic [P_W-1:0]      s2_sum [2];
  logic [P_W-1:0]      s2_carry [2];
  logic                s2_valid;
  logic                s2_owner;
  logic [5:0]          s2_shift;
  logic                s2_load;
  logic                s2_sub;
  logic                s2_last;

  // PI from products 0 and 1, PQ from products 2 and 3
  assign multiplicand[0] = s1_ai;
  assign multiplicand[1] = s1_aq;
  assign multiplicand[2] = s1_ai;
  assign multiplicand[3] = s1_aq;
  assign multiplier[0] = s1_bi;
  assign multiplier[1] = s1_c;
  assign multiplier[2] = s1_bq;
  assign multiplier[3] = s1_d;

  for (genvar p = 0; p < 4; p++) begin : gen_product
    logic [2*DIGITS:0] digits;
    logic [P_W-1:0]    rows [ROWS];

    // form the rows, the negation ones in a row of their own
    assign digits = {multiplier[p][W], multiplier[p], 1'b0};

    always_comb begin
      rows[DIGITS] = '0;
      for (int j = 0; j < DIGITS; j++) begin
        rows[j] = booth_row(multiplicand[p], digits[2*j +: 3]) << (2 * j);
        rows[DIGITS][2*j] = booth_negative(digits[2*j +: 3]);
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

  // stage 3: final add of each component
  logic signed [P_W-1:0] s3_pi;
  logic signed [P_W-1:0] s3_pq;
  logic                  s3_valid;
  logic                  s3_owner;
  logic [5:0]            s3_shift;
  logic                  s3_load;
  logic                  s3_sub;
  logic                  s3_last;

  always_ff @(posedge clk) begin
    s3_pi <= s2_sum[0] + s2_carry[0];
    s3_pq <= s2_sum[1] + s2_carry[1];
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

  // stage 4: shift the product, clamped at its own width
  logic [5:0]            limited_shift;
  logic signed [P_W-1:0] s4_pi;
  logic signed [P_W-1:0] s4_pq;
  logic                  s4_valid;
  logic                  s4_owner;
  logic                  s4_load;
  logic                  s4_sub;
  logic                  s4_last;

  assign limited_shift = (s3_shift > 6'(P_W - 1)) ? 6'(P_W - 1) : s3_shift;

  // Invert a subtracted term here, so the accumulate stage holds only the adder.
  logic signed [P_W-1:0] shifted_pi;
  logic signed [P_W-1:0] shifted_pq;

  assign shifted_pi = s3_pi >>> limited_shift;
  assign shifted_pq = s3_pq >>> limited_shift;

  always_ff @(posedge clk) begin
    s4_pi <= s3_sub ? ~shifted_pi : shifted_pi;
    s4_pq <= s3_sub ? ~shifted_pq : shifted_pq;
    s4_owner <= s3_owner;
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

  // stage 5: accumulate
  logic signed [ACC_W-1:0] term_i;
  logic signed [ACC_W-1:0] term_q;
  logic signed [ACC_W-1:0] base_i;
  logic signed [ACC_W-1:0] base_q;

  assign term_i = ACC_W'(s4_pi);
  assign term_q = ACC_W'(s4_pq);
  assign base_i = s4_load ? '0 : acc_i;
  assign base_q = s4_load ? '0 : acc_q;

  always_ff @(posedge clk) begin
    if (s4_valid) begin
      acc_i <= base_i + term_i + ACC_W'(s4_sub);
      acc_q <= base_q + term_q + ACC_W'(s4_sub);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sv_done <= 1'b0;
      fl_done <= 1'b0;
    end else begin
      sv_done <= s4_valid & s4_last & s4_owner;
      fl_done <= s4_valid & s4_last & ~s4_owner;
    end
  end

  // the sequencers never start an operation together
  always_comb begin
    assert (!(rst_n && sv_valid && fl_valid));
  end

endmodule
