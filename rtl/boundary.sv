// Boundary unit

module boundary
  import stap_pkg::*;
  import stap_sched_pkg::*;
  import stap_rot_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [17:0]           cfg_loading,
  // x[0] from sched_ctrl
  input  logic                  x0_valid,
  input  logic [35:0]           x0_data,
  // x[i+1] returned by the tiles
  input  logic [TILES-1:0]      sd_valid,
  input  logic [TILES-1:0][35:0] sd_data,
  // snapshot period control from sched_ctrl
  input  logic                  ctl_sync,
  input  logic                  ctl_valid,
  input  logic                  ctl_first,
  input  logic                  ctl_last,
  // broadcast to the tiles
  output logic [1:0]            bc_quad,
  output logic [15:0]           bc_phase,
  output logic [15:0]           bc_angle,
  // diagonal drain to r_drain, data {r, 18'b0}
  output logic                  dd_valid,
  output logic [7:0]            dd_addr,
  output logic [35:0]           dd_data
);

  // check the diagonal write against the schedule
  if (B_DIAG_WR != 18) begin : g_chk
    $error("boundary: diagonal written at T+18, schedule has %0d", B_DIAG_WR);
  end

  // Register ctl_ as the tile port registers do, so both schedules see gc 0
  // together.
  logic ctl_sync_q, ctl_valid_q, ctl_first_q, ctl_last_q;
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctl_sync_q  <= 1'b0;
      ctl_valid_q <= 1'b0;
      ctl_first_q <= 1'b0;
      ctl_last_q  <= 1'b0;
    end else begin
      ctl_sync_q  <= ctl_sync;
      ctl_valid_q <= ctl_valid;
      ctl_first_q <= ctl_first;
      ctl_last_q  <= ctl_last;
    end
  end

  logic [2:0] in_src;
  logic [3:0] rd_row, wr_row, dr_row;
  logic       rd_seed, wr_v, dr_v;

  bnd_sched u_sched (
    .clk      (clk),
    .rst_n    (rst_n),
    .ctl_sync (ctl_sync_q),
    .ctl_valid(ctl_valid_q),
    .ctl_first(ctl_first_q),
    .ctl_last (ctl_last_q),
    .in_src   (in_src),
    .rd_row   (rd_row),
    .rd_seed  (rd_seed),
    .wr_v     (wr_v),
    .wr_row   (wr_row),
    .dr_v     (dr_v),
    .dr_row   (dr_row)
  );

  // input register at T, x[0] or a tile's sd_
  logic [35:0] in_q;
  always_ff @(posedge clk) begin
    unique case (in_src)
      3'd1:    in_q <= sd_data[0];
      3'd2:    in_q <= sd_data[1];
      3'd3:    in_q <= sd_data[2];
      3'd4:    in_q <= sd_data[3];
      default: in_q <= x0_data;
    endcase
  end

  // quadrant correction at T
  logic [17:0] qa, qb;
  logic [1:0]  q_code;
  always_comb begin
    if (in_q[35] && !in_q[17]) begin
      qa     = in_q[17:0];
      qb     = -in_q[35:18];
      q_code = 2'd2;
    end else if (in_q[35] && in_q[17]) begin
      qa     = -in_q[17:0];
      qb     = in_q[35:18];
      q_code = 2'd3;
    end else begin
      qa     = in_q[35:18];
      qb     = in_q[17:0];
      q_code = 2'd0;
    end
  end

  // phase stage k at T+1+k
  logic [8:0][35:0] p_q;
  always_ff @(posedge clk) begin
    p_q[0]  <= {qa, qb};
    bc_quad <= q_code;
  end

  for (genvar k = 0; k < 8; k++) begin : g_phase
    logic        d0, d1;
    logic [35:0] m0, m1;
    assign d0 = ~p_q[k][17];
    assign m0 = vector_micro(p_q[k][35:18], p_q[k][17:0], 2 * k);
    assign d1 = ~m0[17];
    assign m1 = micro(m0[35:18], m0[17:0], 2 * k + 1, d1);
    always_ff @(posedge clk) begin
      p_q[k+1]           <= m1;
      bc_phase[2*k +: 2] <= {d1, d0};
    end
  end

  // read the diagonal at T+9, loading when seeded
  logic [N-1:0][17:0] diag;
  logic [17:0]        r_read;
  assign r_read = rd_seed ? cfg_loading : diag[rd_row];

  // phase compensation at T+9
  logic [8:0][35:0] a_q;
  always_ff @(posedge clk) a_q[0] <= {r_read, comp(p_q[8][35:18])};

  // angle stage k of (r, m) at T+10+k
  for (genvar k = 0; k < 8; k++) begin : g_angle
    logic        d0, d1;
    logic [35:0] m0, m1;
    assign d0 = ~a_q[k][17];
    assign m0 = vector_micro(a_q[k][35:18], a_q[k][17:0], 2 * k);
    assign d1 = ~m0[17];
    assign m1 = micro(m0[35:18], m0[17:0], 2 * k + 1, d1);
    always_ff @(posedge clk) begin
      a_q[k+1]           <= m1;
      bc_angle[2*k +: 2] <= {d1, d0};
    end
  end

  // write the diagonal at T+18
  always_ff @(posedge clk) begin
    if (wr_v) diag[wr_row] <= comp(a_q[8][35:18]);
  end

  // drain the diagonal
  always_ff @(posedge clk) begin
    if (!rst_n) dd_valid <= 1'b0;
    else        dd_valid <= dr_v;
    dd_addr <= {dr_row, dr_row};          // 16 i + i
    dd_data <= {diag[dr_row], 18'b0};
  end

  // The schedule fixes which input is loaded, so the valid inputs are not needed.
  /* verilator lint_off UNUSEDSIGNAL */
  logic unused;
  assign unused = ^{x0_valid, sd_valid, a_q[8][17:0]};
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
