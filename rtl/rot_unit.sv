// Complex rotation pipeline

module rot_unit
  import stap_sched_pkg::*;
  import stap_rot_pkg::*;
(
  input  logic                  clk,
  // entering element, source 1 sn_, 2 register file, 3 x_out
  input  logic [1:0]            in_src,
  input  logic [35:0]           sn_x,
  input  logic [35:0]           rf_x,
  input  logic [DLY_W-1:0]      in_dly,
  // R element at E+9, zero when seeded
  input  logic [35:0]           r_rf,
  input  logic                  r_seed,
  // delay tags of the next cycle to rot_hist
  output logic [DLY_W-1:0]      dly_q,
  output logic [7:0][DLY_W-1:0] dly_p,
  output logic [7:0][DLY_W-1:0] dly_a,
  // direction bits from rot_hist
  input  logic [1:0]            q_bits,
  input  logic [15:0]           p_bits,
  input  logic [15:0]           a_bits,
  // results at E+19
  output logic [35:0]           x_out,
  output logic [35:0]           r_out
);

  // check the stage count against the schedule
  localparam int STAGES = 1 + 8 + 1 + 8 + 1;
  if (STAGES != T_WB) begin : g_chk_wb
    $error("rot_unit: %0d stages, schedule has T_WB=%0d", STAGES, T_WB);
  end
  if (1 + 8 != T_RREAD) begin : g_chk_rread
    $error("rot_unit: R sampled after phase comp, schedule T_RREAD=%0d", T_RREAD);
  end

  // input register at E
  logic [35:0]      in_q, in_x, r_in;
  logic [DLY_W-1:0] in_dly_q;
  always_comb begin
    unique case (in_src)
      2'd1:    in_x = sn_x;
      2'd2:    in_x = rf_x;
      2'd3:    in_x = x_out;
      default: in_x = '0;
    endcase
  end
  assign r_in = r_seed ? '0 : r_rf;

  always_ff @(posedge clk) begin
    in_q     <= in_x;
    in_dly_q <= in_dly;
  end

  // The delay tag travels with the element. rot_hist registers the direction
  // bits of every stage a cycle ahead, so it takes the tag that each stage will
  // hold in the next cycle.
  assign dly_q = in_dly;

  // quadrant correction at E
  logic [17:0] qc, qd;
  always_comb begin
    unique case (q_bits)
      2'd2: begin
        qc = in_q[17:0];
        qd = -in_q[35:18];
      end
      2'd3: begin
        qc = -in_q[17:0];
        qd = in_q[35:18];
      end
      default: begin
        qc = in_q[35:18];
        qd = in_q[17:0];
      end
    endcase
  end

  // phase stage k at E+1+k
  logic [8:0][35:0]      p_q;
  logic [8:0][DLY_W-1:0] p_dly;
  always_ff @(posedge clk) begin
    p_q[0]   <= {qc, qd};
    p_dly[0] <= in_dly_q;
  end

  for (genvar k = 0; k < 8; k++) begin : g_phase
    logic [35:0] m0, m1;
    assign m0 = micro(p_q[k][35:18], p_q[k][17:0], 2 * k, p_bits[2 * k]);
    assign m1 = micro(m0[35:18], m0[17:0], 2 * k + 1, p_bits[2 * k + 1]);
    always_ff @(posedge clk) begin
      p_q[k+1]   <= m1;
      p_dly[k+1] <= p_dly[k];
    end
  end
  assign dly_p = {p_dly[6:0], in_dly_q};

  // phase compensation and R element at E+9
  logic [8:0][71:0]      a_q;
  logic [6:0][DLY_W-1:0] a_dly;
  always_ff @(posedge clk) begin
    a_q[0]   <= {r_in[35:18], r_in[17:0], comp(p_q[8][35:18]), comp(p_q[8][17:0])};
    a_dly[0] <= p_dly[8];
  end

  // angle stage k at E+10+k, pairs (e, c') and (f, d')
  for (genvar k = 0; k < 8; k++) begin : g_angle
    logic [35:0] e0, e1, f0, f1;
    assign e0 = micro(a_q[k][71:54], a_q[k][35:18], 2 * k, a_bits[2 * k]);
    assign e1 = micro(e0[35:18], e0[17:0], 2 * k + 1, a_bits[2 * k + 1]);
    assign f0 = micro(a_q[k][53:36], a_q[k][17:0], 2 * k, a_bits[2 * k]);
    assign f1 = micro(f0[35:18], f0[17:0], 2 * k + 1, a_bits[2 * k + 1]);
    always_ff @(posedge clk) a_q[k+1] <= {e1[35:18], f1[35:18], e1[17:0], f1[17:0]};
    if (k < 6) begin : g_dly
      always_ff @(posedge clk) a_dly[k+1] <= a_dly[k];
    end
  end
  assign dly_a = {a_dly, p_dly[8]};

  // compensation at E+18
  always_ff @(posedge clk) begin
    r_out <= {comp(a_q[8][71:54]), comp(a_q[8][53:36])};
    x_out <= {comp(a_q[8][35:18]), comp(a_q[8][17:0])};
  end

endmodule
