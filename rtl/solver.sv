// Substitution datapath

module solver
  import stap_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [31:0]             cfg_steer [N],

  output logic                    rb_rd_en,
  output logic                    rb_rd_bank,
  output logic [7:0]              rb_rd_addr,
  input  logic [47:0]             rb_rd_data,

  output logic                    sv_valid,
  output logic [CW-1:0]           sv_a,
  output logic [CW-1:0]           sv_b,
  output logic                    sv_conj,
  output logic [5:0]              sv_shift,
  output logic                    sv_load,
  output logic                    sv_sub,
  output logic                    sv_last,
  input  logic signed [ACC_W-1:0] acc_i,
  input  logic signed [ACC_W-1:0] acc_q,

  output logic                    recip_start,
  output logic [W-1:0]            recip_r,
  input  logic                    recip_done,
  input  logic [W-2:0]            recip_q,
  input  logic signed [EXP_W-1:0] recip_er,

  input  logic                    dp_start,
  input  logic                    dp_fwd,
  input  logic [3:0]              dp_k,
  input  logic [3:0]              dp_idx,
  input  logic                    dp_init,
  input  logic                    dp_term,
  input  logic                    dp_last,
  input  logic                    dp_n1,
  input  logic                    dp_n2,
  input  logic                    dp_n1p,
  input  logic                    dp_n2p,
  input  logic                    dp_to_back,
  input  logic                    dp_scale,
  input  logic                    term_rd_req,
  input  logic [7:0]              term_rd_addr,
  input  logic                    bank,

  input  logic                    diag_rd_req,
  input  logic [3:0]              diag_k,
  output logic                    diag_grant,

  output logic [N*CW-1:0]         wf_data,
  output logic signed [EXP_W-1:0] w_exp
);

  localparam int E_W = 10;
  localparam int D_W = 12;
  localparam logic signed [E_W-1:0] EXP_ZERO = -E_W'(128);
  localparam logic signed [E_W-1:0] EXP_FLOOR = -E_W'(512);

  // u, then w, then wf, in place
  logic signed [W-1:0]     store_i [N];
  logic signed [W-1:0]     store_q [N];
  logic signed [EXP_W-1:0] store_e [N];

  // reciprocals of the diagonal
  logic [W-2:0]            recip_mant [N];
  logic signed [5:0]       recip_exp [N];

  // exponent registers
  logic signed [E_W-1:0]   ea;
  logic signed [E_W-1:0]   ea_plus12;
  logic signed [E_W-1:0]   running;
  logic signed [E_W-1:0]   w_max;

  // normalization registers
  logic [5:0]              length;
  logic                    acc_zero;
  logic signed [E_W-1:0]   base17;
  logic signed [E_W-1:0]   base29;
  logic signed [D_W-1:0]   diff_run;
  logic signed [D_W-1:0]   diff_next;
  logic signed [D_W-1:0]   diff_wmax;
  logic signed [E_W-1:0]   run_or_next;

  // sign-extended exponents
  function automatic logic signed [E_W-1:0] widen(logic signed [EXP_W-1:0] e);
    return E_W'(e);
  endfunction

  function automatic logic [5:0] clamp63(logic signed [E_W-1:0] v);
    return (v > E_W'(63)) ? 6'd63 : v[5:0];
  endfunction

  // bank read port
  logic [3:0] diag_tag;

  assign diag_grant = diag_rd_req & ~term_rd_req;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rb_rd_en <= 1'b0;
      rb_rd_bank <= 1'b0;
      rb_rd_addr <= '0;
      diag_tag <= '0;
    end else begin
      rb_rd_en <= term_rd_req | diag_grant;
      rb_rd_bank <= bank;
      rb_rd_addr <= term_rd_req ? term_rd_addr : {diag_k, diag_k};
      diag_tag <= {diag_tag[2:0], diag_grant};
    end
  end

  // start a reciprocal on each returning diagonal
  assign recip_start = diag_tag[3];
  assign recip_r = rb_rd_data[CW-1:W];

  always_ff @(posedge clk) begin
    if (recip_done) begin
      recip_mant[diag_k] <= recip_q;
      recip_exp[diag_k] <= recip_er[5:0];
    end
  end

  // count the significant bits of the accumulator
  logic [ACC_W-2:0] magnitude;
  logic [5:0]       acc_length;

  always_comb begin
    magnitude = acc_i[ACC_W-2:0] ^ {(ACC_W-1){acc_i[ACC_W-1]}};
    magnitude = magnitude | (acc_q[ACC_W-2:0] ^ {(ACC_W-1){acc_q[ACC_W-1]}});
    acc_length = '0;
    for (int i = 0; i < ACC_W - 1; i++) begin
      if (magnitude[i]) begin
        acc_length = 6'(i + 1);
      end
    end
  end

  // shift the accumulator to 17 magnitude bits
  logic signed [ACC_W+W-2:0] wide_i;
  logic signed [ACC_W+W-2:0] wide_q;
  logic signed [W-1:0]       mant_i;
  logic signed [W-1:0]       mant_q;

  always_comb begin
    wide_i = {acc_i, (W-1)'(0)};
    wide_q = {acc_q, (W-1)'(0)};
    wide_i = wide_i >>> length;
    wide_q = wide_q >>> length;
    mant_i = wide_i[W-1:0];
    mant_q = wide_q[W-1:0];
  end

  always_ff @(posedge clk) begin
    if (dp_n1 || dp_n1p) begin
      length <= acc_length;
      acc_zero <= (acc_i == '0) && (acc_q == '0);
    end
  end

  // exponent of the product, ea + er, and of its normalized form
  logic signed [E_W-1:0] product_exp;
  logic signed [E_W-1:0] new_exp;
  logic signed [E_W-1:0] new_minus12;
  logic signed [E_W-1:0] next_exp;
  logic [3:0]            next_index;

  assign product_exp = ea + E_W'(recip_exp[dp_k]) + E_W'(length) - E_W'(17);
  assign next_index = (dp_k == 4'd0) ? 4'd0 : dp_k - 4'd1;
  assign next_exp = widen(store_e[next_index]);

  always_ff @(posedge clk) begin
    if (dp_n2) begin
      base17 <= product_exp - E_W'(17);
      base29 <= product_exp - E_W'(29);
    end
    if (dp_n1p) begin
      diff_run <= D_W'(running) - D_W'(base29);
      diff_next <= D_W'(next_exp) - D_W'(base29);
      diff_wmax <= D_W'(w_max) - D_W'(base17);
      run_or_next <= (running > next_exp) ? running : next_exp;
    end
  end

  assign new_exp = base17 + E_W'(length);
  assign new_minus12 = base29 + E_W'(length);

  // Compare the new length against differences prepared in the cycle before, to
  // keep the exponent update out of the adder chain.
  logic signed [D_W-1:0] length_d;
  logic                  above_run;
  logic                  above_next;
  logic                  above_wmax;
  logic signed [E_W-1:0] running_new;
  logic signed [E_W-1:0] ea_new;

  assign length_d = $signed(D_W'({1'b0, length}));
  assign above_run = !acc_zero && (length_d > diff_run);
  assign above_next = length_d > diff_next;
  assign above_wmax = !acc_zero && (length_d > diff_wmax);

  always_comb begin
    running_new = above_run ? new_minus12 : running;
    if (dp_fwd) begin
      ea_new = running_new;
    end else if (above_run) begin
      ea_new = above_next ? new_minus12 : next_exp;
    end else begin
      ea_new = run_or_next;
    end
  end

  always_ff @(posedge clk) begin
    ea_plus12 <= ea + E_W'(12);
    if (dp_start) begin
      ea <= -E_W'(15);
      running <= -E_W'(15);
    end else if (dp_n2p && dp_to_back) begin
      ea <= acc_zero ? EXP_ZERO : new_exp;
      running <= EXP_FLOOR;
      w_max <= EXP_ZERO;
    end else if (dp_n2p) begin
      ea <= ea_new;
      running <= running_new;
      if (!dp_fwd && above_wmax) begin
        w_max <= new_exp;
      end
    end
  end

  // store u or w, and align the weights to the block exponent
  logic [4:0] align;

  assign align = (w_max - widen(store_e[dp_idx]) > E_W'(17)) ? 5'd17
               : 5'(w_max - widen(store_e[dp_idx]));

  always_ff @(posedge clk) begin
    if (dp_n2p) begin
      store_i[dp_k] <= mant_i;
      store_q[dp_k] <= mant_q;
      store_e[dp_k] <= acc_zero ? EXP_ZERO[EXP_W-1:0] : new_exp[EXP_W-1:0];
    end
    if (dp_scale) begin
      store_i[dp_idx] <= store_i[dp_idx] >>> align;
      store_q[dp_idx] <= store_q[dp_idx] >>> align;
    end
  end

  // operands of the multiply-accumulate unit
  logic signed [W-1:0] steer_i;
  logic signed [W-1:0] steer_q;

  assign steer_i = W'($signed(cfg_steer[dp_k][31:16]));
  assign steer_q = W'($signed(cfg_steer[dp_k][15:0]));

  always_ff @(posedge clk) begin
    sv_conj <= 1'b0;
    sv_load <= 1'b1;
    sv_sub <= 1'b0;
    sv_last <= dp_last;
    if (dp_init) begin
      sv_b <= {W'(1), W'(0)};
      if (dp_fwd) begin
        sv_a <= {steer_i, steer_q};
        sv_shift <= clamp63(ea + E_W'(15));
      end else begin
        sv_a <= {store_i[dp_k], store_q[dp_k]};
        sv_shift <= clamp63(ea - widen(store_e[dp_k]));
      end
    end else if (dp_term) begin
      sv_a <= rb_rd_data[CW-1:0];
      sv_b <= {store_i[dp_idx], store_q[dp_idx]};
      sv_conj <= dp_fwd;
      sv_shift <= clamp63(ea_plus12 - widen(store_e[dp_idx]));
      sv_load <= 1'b0;
      sv_sub <= 1'b1;
    end else begin
      sv_a <= {mant_i, mant_q};
      sv_b <= {1'b0, recip_mant[dp_k], W'(0)};
      sv_shift <= '0;
      sv_last <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sv_valid <= 1'b0;
    end else begin
      sv_valid <= dp_init | dp_term | dp_n2;
    end
  end

  // weights to the filter
  always_comb begin
    for (int k = 0; k < N; k++) begin
      wf_data[CW*k +: CW] = {store_i[k], store_q[k]};
    end
  end

  assign w_exp = w_max[EXP_W-1:0];

endmodule
