// Rotation tile

module stap_tile
  import stap_pkg::*;
  import stap_sched_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  tile_id,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic        sn_valid,
  input  logic [35:0] sn_data,
  input  logic [1:0]  bc_quad,
  input  logic [15:0] bc_phase,
  input  logic [15:0] bc_angle,
  input  logic        ctl_sync,
  input  logic        ctl_valid,
  input  logic        ctl_first,
  input  logic        ctl_last,
  output logic        sd_valid,
  output logic [35:0] sd_data,
  output logic        dr_valid,
  output logic [7:0]  dr_addr,
  output logic [35:0] dr_data
);

  // Tie off scan_out here. The flow inserts the scan chains.
  assign scan_out = 2'b00;

  // register every input
  logic        rst_n_q;
  logic [1:0]  tile_id_q;
  logic        sn_valid_q;
  logic [35:0] sn_data_q;
  logic [1:0]  bc_quad_q;
  logic [15:0] bc_phase_q, bc_angle_q;
  logic        ctl_sync_q, ctl_valid_q, ctl_first_q, ctl_last_q;

  always_ff @(posedge clk) begin
    rst_n_q    <= rst_n;
    tile_id_q  <= tile_id;
    sn_data_q  <= sn_data;
    bc_quad_q  <= bc_quad;
    bc_phase_q <= bc_phase;
    bc_angle_q <= bc_angle;
  end

  // clear the valid and control registers in reset
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      sn_valid_q  <= 1'b0;
      ctl_sync_q  <= 1'b0;
      ctl_valid_q <= 1'b0;
      ctl_first_q <= 1'b0;
      ctl_last_q  <= 1'b0;
    end else begin
      sn_valid_q  <= sn_valid;
      ctl_sync_q  <= ctl_sync;
      ctl_valid_q <= ctl_valid;
      ctl_first_q <= ctl_first;
      ctl_last_q  <= ctl_last;
    end
  end

  // units
  logic [1:0]            in_src;
  logic [4:0]            in_xad, rr_ad, wb_rad, wb_xad, dr_rad;
  logic [DLY_W-1:0]      in_dly;
  logic                  rr_v, rr_seed, wb_rv, wb_xv, wb_sd, wb_sdv, dr_v;
  logic [7:0]            dr_bad;
  logic [35:0]           rf_x, rf_r, rf_dr, x_out, r_out;
  logic [DLY_W-1:0]      dly_q;
  logic [7:0][DLY_W-1:0] dly_p, dly_a;
  logic [1:0]            q_bits;
  logic [15:0]           p_bits, a_bits;

  tile_sched u_sched (
    .clk      (clk),
    .rst_n    (rst_n_q),
    .tile_id  (tile_id_q),
    .ctl_sync (ctl_sync_q),
    .ctl_valid(ctl_valid_q),
    .ctl_first(ctl_first_q),
    .ctl_last (ctl_last_q),
    .in_src   (in_src),
    .in_xad   (in_xad),
    .in_dly   (in_dly),
    .rr_v     (rr_v),
    .rr_ad    (rr_ad),
    .rr_seed  (rr_seed),
    .wb_rv    (wb_rv),
    .wb_rad   (wb_rad),
    .wb_xv    (wb_xv),
    .wb_xad   (wb_xad),
    .wb_sd    (wb_sd),
    .wb_sdv   (wb_sdv),
    .dr_v     (dr_v),
    .dr_rad   (dr_rad),
    .dr_bad   (dr_bad)
  );

  rot_hist u_hist (
    .clk     (clk),
    .bc_quad (bc_quad_q),
    .bc_phase(bc_phase_q),
    .bc_angle(bc_angle_q),
    .dly_q   (dly_q),
    .dly_p   (dly_p),
    .dly_a   (dly_a),
    .q_bits  (q_bits),
    .p_bits  (p_bits),
    .a_bits  (a_bits)
  );

  rot_unit u_rot (
    .clk   (clk),
    .in_src(in_src),
    .sn_x  (sn_data_q),
    .rf_x  (rf_x),
    .in_dly(in_dly),
    .r_rf  (rf_r),
    .r_seed(rr_seed),
    .dly_q (dly_q),
    .dly_p (dly_p),
    .dly_a (dly_a),
    .q_bits(q_bits),
    .p_bits(p_bits),
    .a_bits(a_bits),
    .x_out (x_out),
    .r_out (r_out)
  );

  regfile_3r2w #(
    .W0_MASK(RF_W0_MASK),
    .W1_MASK(RF_W1_MASK),
    .R0_MASK(RF_R0_MASK),
    .R1_MASK(RF_R1_MASK),
    .R2_MASK(RF_R2_MASK)
  ) u_rf (
    .clk      (clk),
    .test_mode(test_mode),
    .we0      (wb_rv),
    .wa0      (wb_rad),
    .wd0      (r_out),
    .we1      (wb_xv),
    .wa1      (wb_xad),
    .wd1      (x_out),
    .ra0      (in_xad),
    .rd0      (rf_x),
    .ra1      (rr_ad),
    .rd1      (rf_r),
    .ra2      (dr_rad),
    .rd2      (rf_dr)
  );

  // register every output
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      sd_valid <= 1'b0;
      dr_valid <= 1'b0;
    end else begin
      sd_valid <= wb_sdv;
      dr_valid <= dr_v;
    end
    sd_data <= x_out;
    dr_addr <= dr_bad;
    dr_data <= rf_dr;
  end

`ifndef SYNTHESIS
  // Check only once a reset has been seen. The flops start at random in a
  // gate-level run, rst_n_q among them, so rst_n_q alone can pass a check
  // before any reset has acted.
  /* verilator lint_off PROCASSINIT */
  logic reset_seen = 1'b0;
  always_ff @(posedge clk) reset_seen <= reset_seen | !rst_n_q;
  /* verilator lint_on PROCASSINIT */

  // check the R element loop
  int unsigned cyc;
  int unsigned rd_at [32];
  always_ff @(posedge clk) begin
    cyc <= cyc + 1;
    if (rr_v) rd_at[rr_ad] <= cyc;
    if (reset_seen && rst_n_q && wb_rv)
      a_r_loop: assert (cyc - rd_at[wb_rad] <= R_LOOP_MAX)
        else $error("stap_tile %0d: R entry %0d written %0d cycles after its read",
                    tile_id_q, wb_rad, cyc - rd_at[wb_rad]);
  end
`endif

  // The schedule fixes when an element enters, so sn_valid is not needed.
  // wb_sdv is the qualified copy of wb_sd.
  /* verilator lint_off UNUSEDSIGNAL */
  logic unused;
  assign unused = ^{sn_valid_q, wb_sd, scan_in, scan_en};
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
