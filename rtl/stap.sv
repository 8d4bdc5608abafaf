// Suppressor top level

module stap
  import stap_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        axi_clk,
  input  logic        axi_rst_n,

  input  logic        s_echo_valid,
  output logic        s_echo_ready,
  input  logic [31:0] s_echo_data,
  input  logic        s_echo_last,

  output logic        m_det_valid,
  input  logic        m_det_ready,
  output logic [31:0] m_det_data,
  output logic        m_det_last,

  input  logic [7:0]  s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [7:0]  s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  input  logic [10:0] scan_in,
  output logic [10:0] scan_out,
  input  logic        scan_en,
  input  logic        test_mode
);

  // resets
  logic core_rst_n;
  logic axi_core_rst_n;

  rst_sync u_rst_sync (
    .clk      (clk),
    .rst_n_in (rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_rst_n)
  );

  rst_sync u_axi_rst_sync (
    .clk      (axi_clk),
    .rst_n_in (axi_rst_n),
    .test_mode(test_mode),
    .rst_n_out(axi_core_rst_n)
  );

  // line control
  logic        line_start;
  logic        line_active;
  logic        line_end;
  logic [1:0]  line_slot [TAPS];

  // registers and configuration
  logic        reg_enable;
  logic        reg_commit;
  logic [17:0] reg_loading;
  logic        reg_block_small;
  logic [4:0]  reg_guard;
  logic [5:0]  reg_out_shift;
  logic [31:0] reg_steer [N];
  logic        framing_clear;
  logic        copy_ack;
  logic        copy_wait;
  logic        cfg_valid;
  logic        cfg_enable;
  logic [17:0] cfg_loading;
  logic        cfg_block_small;
  logic [4:0]  cfg_guard;
  logic [5:0]  cfg_out_shift;
  logic [31:0] cfg_steer [N];
  logic        stat_framing;
  logic [31:0] line_cycles;
  logic [31:0] train_cycles;

  axi_regs u_axi_regs (
    .axi_clk      (axi_clk),
    .axi_rst_n    (axi_core_rst_n),
    .s_axi_awaddr,
    .s_axi_awvalid,
    .s_axi_awready,
    .s_axi_wdata,
    .s_axi_wstrb,
    .s_axi_wvalid,
    .s_axi_wready,
    .s_axi_bresp,
    .s_axi_bvalid,
    .s_axi_bready,
    .s_axi_araddr,
    .s_axi_arvalid,
    .s_axi_arready,
    .s_axi_rdata,
    .s_axi_rresp,
    .s_axi_rvalid,
    .s_axi_rready,
    .reg_enable,
    .reg_commit,
    .reg_loading,
    .reg_block_small,
    .reg_guard,
    .reg_out_shift,
    .reg_steer,
    .framing_clear,
    .copy_ack,
    .stat_busy    (line_active),
    .stat_framing,
    .cfg_valid,
    .line_cycles,
    .train_cycles
  );

  cfg_shadow u_cfg_shadow (
    .clk,
    .rst_n          (core_rst_n),
    .reg_commit,
    .reg_enable,
    .reg_loading,
    .reg_block_small,
    .reg_guard,
    .reg_out_shift,
    .reg_steer,
    .copy_ack,
    .copy_wait,
    .line_active,
    .cfg_valid,
    .cfg_enable,
    .cfg_loading,
    .cfg_block_small,
    .cfg_guard,
    .cfg_out_shift,
    .cfg_steer
  );

  // echo input and slots
  logic [1:0]  fill_slot;
  logic        fill_free;
  logic        next_free;
  logic        pulse_good;
  logic        frame_error;
  logic        echo_wr;
  logic [2:0]  echo_wr_sram;
  logic [8:0]  echo_wr_cell;
  logic        echo_wr_upper;
  logic [31:0] echo_wr_data;

  echo_in u_echo_in (
    .clk,
    .rst_n       (core_rst_n),
    .s_echo_valid,
    .s_echo_ready,
    .s_echo_data,
    .s_echo_last,
    .fill_slot,
    .fill_free,
    .next_free,
    .pulse_good,
    .frame_error,
    .echo_wr,
    .echo_wr_sram,
    .echo_wr_cell,
    .echo_wr_upper,
    .echo_wr_data
  );

  slot_ctrl u_slot_ctrl (
    .clk,
    .rst_n      (core_rst_n),
    .pulse_good,
    .frame_error,
    .line_end,
    .cfg_valid,
    .cfg_enable,
    .copy_wait,
    .fill_slot,
    .fill_free,
    .next_free,
    .line_start,
    .line_active,
    .line_slot
  );

  // echo SRAMs and feeder
  logic              train_req;
  logic [8:0]        train_cell;
  logic [N*CW-1:0]   train_x;
  logic              fx_req;
  logic [8:0]        fx_cell;
  logic              fx_ack;
  logic [N*32-1:0]   fx_data;
  logic              fx_valid;
  logic              echo_men  [ECHO_SRAMS];
  logic              echo_wen  [ECHO_SRAMS];
  logic              echo_ren  [ECHO_SRAMS];
  logic [8:0]        echo_addr [ECHO_SRAMS];
  logic [63:0]       echo_din  [ECHO_SRAMS];
  logic [63:0]       echo_bm   [ECHO_SRAMS];
  logic [63:0]       echo_dout [ECHO_SRAMS];

  feeder u_feeder (
    .clk,
    .rst_n        (core_rst_n),
    .line_slot,
    .echo_wr,
    .echo_wr_sram,
    .echo_wr_cell,
    .echo_wr_upper,
    .echo_wr_data,
    .train_req,
    .train_cell,
    .train_x,
    .fx_req,
    .fx_cell,
    .fx_ack,
    .fx_data,
    .fx_valid,
    .sram_men     (echo_men),
    .sram_wen     (echo_wen),
    .sram_ren     (echo_ren),
    .sram_addr    (echo_addr),
    .sram_din     (echo_din),
    .sram_bm      (echo_bm),
    .sram_dout    (echo_dout)
  );

  for (genvar index = 0; index < ECHO_SRAMS; index++) begin : g_echo
    sram_512x64 u_sram (
      .clk,
      .men (echo_men[index]),
      .wen (echo_wen[index]),
      .ren (echo_ren[index]),
      .addr(echo_addr[index]),
      .din (echo_din[index]),
      .bm  (echo_bm[index]),
      .dout(echo_dout[index])
    );
  end

  // training schedule
  logic                      ts_step;
  logic                      ts_enter;
  logic                      ts_valid;
  logic [CELL_BITS-1:0]      ts_cell;
  logic                      ts_first;
  logic                      ts_last;
  logic                      train_block_first;
  logic                      train_block_last;
  logic                      bank_release;
  logic                      bank_release_id;
  logic                      x0_valid;
  logic [CW-1:0]             x0_data;
  logic [TILES-1:0]          sn_valid;
  logic [TILES-1:0][CW-1:0]  sn_data;
  logic                      ctl_sync;
  logic                      ctl_valid;
  logic                      ctl_first;
  logic                      ctl_last;

  train_seq u_train_seq (
    .clk,
    .rst_n            (core_rst_n),
    .line_start,
    .line_active,
    .cfg_block_small,
    .cfg_guard,
    .bank_release,
    .bank_release_id,
    .ts_step,
    .ts_enter,
    .ts_valid,
    .ts_cell,
    .ts_first,
    .ts_last,
    .train_block_first,
    .train_block_last
  );

  sched_ctrl u_sched_ctrl (
    .clk,
    .rst_n     (core_rst_n),
    .ts_step,
    .ts_enter,
    .ts_valid,
    .ts_cell,
    .ts_first,
    .ts_last,
    .train_req,
    .train_cell,
    .train_x,
    .x0_valid,
    .x0_data,
    .sn_valid,
    .sn_data,
    .ctl_sync,
    .ctl_valid,
    .ctl_first,
    .ctl_last
  );

  // boundary unit
  logic [1:0]                bc_quad;
  logic [15:0]               bc_phase;
  logic [15:0]               bc_angle;
  logic [TILES-1:0]          sd_valid;
  logic [TILES-1:0][CW-1:0]  sd_data;
  logic                      dd_valid;
  logic [7:0]                dd_addr;
  logic [CW-1:0]             dd_data;

  boundary u_boundary (
    .clk,
    .rst_n      (core_rst_n),
    .cfg_loading,
    .x0_valid,
    .x0_data,
    .sd_valid,
    .sd_data,
    .ctl_sync,
    .ctl_valid,
    .ctl_first,
    .ctl_last,
    .bc_quad,
    .bc_phase,
    .bc_angle,
    .dd_valid,
    .dd_addr,
    .dd_data
  );

  // rotation tiles
  logic [TILES-1:0]          dr_valid;
  logic [TILES-1:0][7:0]     dr_addr;
  logic [TILES-1:0][CW-1:0]  dr_data;

  for (genvar tile = 0; tile < TILES; tile++) begin : g_tile
    stap_tile u_tile (
      .clk,
      .rst_n    (core_rst_n),
      .tile_id  (2'(tile)),
      .scan_in  (scan_in[2*tile+1:2*tile]),
      .scan_out (scan_out[2*tile+1:2*tile]),
      .scan_en,
      .test_mode,
      .sn_valid (sn_valid[tile]),
      .sn_data  (sn_data[tile]),
      .bc_quad,
      .bc_phase,
      .bc_angle,
      .ctl_sync,
      .ctl_valid,
      .ctl_first,
      .ctl_last,
      .sd_valid (sd_valid[tile]),
      .sd_data  (sd_data[tile]),
      .dr_valid (dr_valid[tile]),
      .dr_addr  (dr_addr[tile]),
      .dr_data  (dr_data[tile])
    );
  end

  // the top's own chains are stitched by the flow
  assign scan_out[10:8] = 3'b000;

  // R drain and banks
  logic              drain_done;
  logic              drain_bank;
  logic              rb_rd_en;
  logic              rb_rd_bank;
  logic [7:0]        rb_rd_addr;
  logic [47:0]       rb_rd_data;
  logic [1:0]        bank_men;
  logic [1:0]        bank_wen;
  logic [1:0]        bank_ren;
  logic [1:0][7:0]   bank_addr;
  logic [1:0][47:0]  bank_din;
  logic [1:0][47:0]  bank_bm;
  logic [1:0][47:0]  bank_dout;

  r_drain u_r_drain (
    .clk,
    .rst_n     (core_rst_n),
    .line_start,
    .dr_valid,
    .dr_addr,
    .dr_data,
    .dd_valid,
    .dd_addr,
    .dd_data,
    .drain_done,
    .drain_bank,
    .rb_rd_en,
    .rb_rd_bank,
    .rb_rd_addr,
    .rb_rd_data,
    .sr_men    (bank_men),
    .sr_wen    (bank_wen),
    .sr_ren    (bank_ren),
    .sr_addr   (bank_addr),
    .sr_din    (bank_din),
    .sr_bm     (bank_bm),
    .sr_dout   (bank_dout)
  );

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    sram_256x48 u_sram (
      .clk,
      .men (bank_men[bank]),
      .wen (bank_wen[bank]),
      .ren (bank_ren[bank]),
      .addr(bank_addr[bank]),
      .din (bank_din[bank]),
      .bm  (bank_bm[bank]),
      .dout(bank_dout[bank])
    );
  end

  // solver
  logic                     filter_done;
  logic                     weights_ready;
  logic [N*CW-1:0]          wf_data;
  logic signed [EXP_W-1:0]  w_exp;
  logic                     diag_start;
  logic                     diag_rd_req;
  logic [3:0]               diag_k;
  logic                     diag_grant;
  logic [3:0]               recip_count;
  logic                     recip_start;
  logic [W-1:0]             recip_r;
  logic                     recip_done;
  logic [W-2:0]             recip_q;
  logic signed [EXP_W-1:0]  recip_er;
  logic                     dp_start;
  logic                     dp_fwd;
  logic [3:0]               dp_k;
  logic [3:0]               dp_idx;
  logic                     dp_init;
  logic                     dp_term;
  logic                     dp_last;
  logic                     dp_n1;
  logic                     dp_n2;
  logic                     dp_n1p;
  logic                     dp_n2p;
  logic                     dp_to_back;
  logic                     dp_scale;
  logic                     term_rd_req;
  logic [7:0]               term_rd_addr;
  logic                     solve_bank;

  solve_ctrl u_solve_ctrl (
    .clk,
    .rst_n          (core_rst_n),
    .line_start,
    .line_active,
    .cfg_block_small,
    .drain_done,
    .drain_bank,
    .filter_done,
    .recip_count,
    .bank_release,
    .bank_release_id,
    .diag_start,
    .weights_ready,
    .dp_start,
    .dp_fwd,
    .dp_k,
    .dp_idx,
    .dp_init,
    .dp_term,
    .dp_last,
    .dp_n1,
    .dp_n2,
    .dp_n1p,
    .dp_n2p,
    .dp_to_back,
    .dp_scale,
    .term_rd_req,
    .term_rd_addr,
    .bank           (solve_bank)
  );

  diag_seq u_diag_seq (
    .clk,
    .rst_n      (core_rst_n),
    .diag_start,
    .diag_grant,
    .recip_done,
    .diag_rd_req,
    .diag_k,
    .recip_count
  );

  recip u_recip (
    .clk,
    .rst_n(core_rst_n),
    .start(recip_start),
    .r    (recip_r),
    .done (recip_done),
    .q    (recip_q),
    .er   (recip_er)
  );

  // shared multiply-accumulate
  logic                     sv_valid;
  logic [CW-1:0]            sv_a;
  logic [CW-1:0]            sv_b;
  logic                     sv_conj;
  logic [5:0]               sv_shift;
  logic                     sv_load;
  logic                     sv_sub;
  logic                     sv_last;
  logic                     fl_valid;
  logic [CW-1:0]            fl_a;
  logic [CW-1:0]            fl_b;
  logic                     fl_conj;
  logic [5:0]               fl_shift;
  logic                     fl_load;
  logic                     fl_sub;
  logic                     fl_last;
  logic signed [ACC_W-1:0]  acc_i;
  logic signed [ACC_W-1:0]  acc_q;
  logic                     fl_done;

  solver u_solver (
    .clk,
    .rst_n       (core_rst_n),
    .cfg_steer,
    .rb_rd_en,
    .rb_rd_bank,
    .rb_rd_addr,
    .rb_rd_data,
    .sv_valid,
    .sv_a,
    .sv_b,
    .sv_conj,
    .sv_shift,
    .sv_load,
    .sv_sub,
    .sv_last,
    .acc_i,
    .acc_q,
    .recip_start,
    .recip_r,
    .recip_done,
    .recip_q,
    .recip_er,
    .dp_start,
    .dp_fwd,
    .dp_k,
    .dp_idx,
    .dp_init,
    .dp_term,
    .dp_last,
    .dp_n1,
    .dp_n2,
    .dp_n1p,
    .dp_n2p,
    .dp_to_back,
    .dp_scale,
    .term_rd_req,
    .term_rd_addr,
    .bank        (solve_bank),
    .diag_rd_req,
    .diag_k,
    .diag_grant,
    .wf_data,
    .w_exp
  );

  cmac u_cmac (
    .clk,
    .rst_n   (core_rst_n),
    .sv_valid,
    .sv_a,
    .sv_b,
    .sv_conj,
    .sv_shift,
    .sv_load,
    .sv_sub,
    .sv_last,
    .fl_valid,
    .fl_a,
    .fl_b,
    .fl_conj,
    .fl_shift,
    .fl_load,
    .fl_sub,
    .fl_last,
    .acc_i,
    .acc_q,
    .sv_done (),
    .fl_done
  );

  // filter and detector output
  logic        reserve;
  logic        iss_valid;
  logic [3:0]  iss_idx;
  logic        iss_first;
  logic        iss_last;
  logic        credit_ok;
  logic        y_valid;
  logic        y_ready;
  logic [31:0] y_data;
  logic        y_last;

  filter_ctrl u_filter_ctrl (
    .clk,
    .rst_n          (core_rst_n),
    .line_start,
    .cfg_block_small,
    .weights_ready,
    .credit_ok,
    .fx_req,
    .fx_cell,
    .fx_ack,
    .fx_valid,
    .reserve,
    .iss_valid,
    .iss_idx,
    .iss_first,
    .iss_last,
    .filter_done
  );

  filter u_filter (
    .clk,
    .rst_n        (core_rst_n),
    .line_start,
    .cfg_out_shift,
    .weights_ready,
    .wf_data,
    .w_exp,
    .fx_data,
    .fx_valid,
    .reserve,
    .iss_valid,
    .iss_idx,
    .iss_first,
    .iss_last,
    .credit_ok,
    .fl_valid,
    .fl_a,
    .fl_b,
    .fl_conj,
    .fl_shift,
    .fl_load,
    .fl_sub,
    .fl_last,
    .acc_i,
    .acc_q,
    .fl_done,
    .y_valid,
    .y_ready,
    .y_data,
    .y_last
  );

  det_out u_det_out (
    .clk,
    .rst_n      (core_rst_n),
    .y_valid,
    .y_ready,
    .y_data,
    .y_last,
    .m_det_valid,
    .m_det_ready,
    .m_det_data,
    .m_det_last,
    .line_end
  );

  // status and counters
  perf u_perf (
    .clk,
    .rst_n            (core_rst_n),
    .line_start,
    .line_end,
    .line_active,
    .frame_error,
    .train_block_first,
    .train_block_last,
    .framing_clear,
    .stat_framing,
    .line_cycles,
    .train_cycles
  );

endmodule
