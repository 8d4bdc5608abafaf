// Rotation subsystem testbench

`timescale 1ns/1ps

module rot_tb;
  import stap_pkg::*;

  logic clk = 1'b0;
  always #4.34 clk = ~clk;

  logic rst_n = 1'b0;
  logic line_start = 1'b0, line_active = 1'b0;
  logic cfg_block_small = 1'b0;
  logic [4:0] cfg_guard = '0;
  logic [17:0] cfg_loading = '0;
  logic bank_release = 1'b0, bank_release_id = 1'b0;

  // design under test
  logic ts_step, ts_enter, ts_valid, ts_first, ts_last;
  logic [CELL_BITS-1:0] ts_cell, train_cell;
  logic train_req;
  logic [N*CW-1:0] train_x;
  logic x0_valid;
  logic [CW-1:0] x0_data;
  logic [TILES-1:0] sn_valid, sd_valid, dr_valid;
  logic [TILES-1:0][CW-1:0] sn_data, sd_data, dr_data;
  logic [TILES-1:0][7:0] dr_addr;
  logic ctl_sync, ctl_valid, ctl_first, ctl_last;
  logic [1:0] bc_quad;
  logic [15:0] bc_phase, bc_angle;
  logic dd_valid;
  logic [7:0] dd_addr;
  logic [CW-1:0] dd_data;
  logic drain_done, drain_bank;
  logic rb_rd_en = 1'b0, rb_rd_bank = 1'b0;
  logic [7:0] rb_rd_addr = '0;
  logic [ACC_W-1:0] rb_rd_data;
  logic [1:0] sr_men, sr_wen, sr_ren;
  logic [1:0][7:0] sr_addr;
  logic [1:0][47:0] sr_din, sr_bm, sr_dout;
  logic train_block_first, train_block_last;

  // In gap_pct percent of the periods, train_seq misses the step and
  // sched_ctrl sees no snapshot, so ctl_valid drops inside a block.
  int gap_pct = 0;
  logic gap_now, gap_q = 1'b0;
  logic ts_valid_seq;
  always_comb gap_now = ts_step && ($urandom_range(99) < gap_pct);
  always_ff @(posedge clk) if (ts_step) gap_q <= gap_now;

  train_seq u_train (
    .clk(clk), .rst_n(rst_n), .line_start(line_start), .line_active(line_active),
    .cfg_block_small(cfg_block_small), .cfg_guard(cfg_guard),
    .bank_release(bank_release), .bank_release_id(bank_release_id),
    .ts_step(ts_step && !gap_now), .ts_enter(ts_enter && !gap_q), .ts_valid(ts_valid_seq), .ts_cell(ts_cell),
    .ts_first(ts_first), .ts_last(ts_last),
    .train_block_first(train_block_first), .train_block_last(train_block_last));

  assign ts_valid = ts_valid_seq && !gap_q;

  sched_ctrl u_sched (
    .clk(clk), .rst_n(rst_n),
    .ts_step(ts_step), .ts_enter(ts_enter), .ts_valid(ts_valid), .ts_cell(ts_cell),
    .ts_first(ts_first), .ts_last(ts_last),
    .train_req(train_req), .train_cell(train_cell), .train_x(train_x),
    .x0_valid(x0_valid), .x0_data(x0_data), .sn_valid(sn_valid), .sn_data(sn_data),
    .ctl_sync(ctl_sync), .ctl_valid(ctl_valid), .ctl_first(ctl_first), .ctl_last(ctl_last));

  boundary u_bnd (
    .clk(clk), .rst_n(rst_n), .cfg_loading(cfg_loading),
    .x0_valid(x0_valid), .x0_data(x0_data), .sd_valid(sd_valid), .sd_data(sd_data),
    .ctl_sync(ctl_sync), .ctl_valid(ctl_valid), .ctl_first(ctl_first), .ctl_last(ctl_last),
    .bc_quad(bc_quad), .bc_phase(bc_phase), .bc_angle(bc_angle),
    .dd_valid(dd_valid), .dd_addr(dd_addr), .dd_data(dd_data));

  for (genvar t = 0; t < TILES; t++) begin : g_tile
    logic [1:0] so;
    stap_tile u_tile (
      .clk(clk), .rst_n(rst_n), .tile_id(2'(t)), .scan_in(2'b00), .scan_out(so),
      .scan_en(1'b0), .test_mode(1'b0),
      .sn_valid(sn_valid[t]), .sn_data(sn_data[t]),
      .bc_quad(bc_quad), .bc_phase(bc_phase), .bc_angle(bc_angle),
      .ctl_sync(ctl_sync), .ctl_valid(ctl_valid), .ctl_first(ctl_first), .ctl_last(ctl_last),
      .sd_valid(sd_valid[t]), .sd_data(sd_data[t]),
      .dr_valid(dr_valid[t]), .dr_addr(dr_addr[t]), .dr_data(dr_data[t]));
  end

  r_drain u_drain (
    .clk(clk), .rst_n(rst_n), .line_start(line_start),
    .dr_valid(dr_valid), .dr_addr(dr_addr), .dr_data(dr_data),
    .dd_valid(dd_valid), .dd_addr(dd_addr), .dd_data(dd_data),
    .drain_done(drain_done), .drain_bank(drain_bank),
    .rb_rd_en(rb_rd_en), .rb_rd_bank(rb_rd_bank), .rb_rd_addr(rb_rd_addr), .rb_rd_data(rb_rd_data),
    .sr_men(sr_men), .sr_wen(sr_wen), .sr_ren(sr_ren), .sr_addr(sr_addr),
    .sr_din(sr_din), .sr_bm(sr_bm), .sr_dout(sr_dout));

  for (genvar b = 0; b < 2; b++) begin : g_bank
    sram_256x48 u_sram (
      .clk(clk), .men(sr_men[b]), .wen(sr_wen[b]), .ren(sr_ren[b]), .addr(sr_addr[b]),
      .din(sr_din[b]), .bm(sr_bm[b]), .dout(sr_dout[b]));
  end

  // feeder, cell c is line c of the hex file
  logic [N*CW-1:0] feed_mem [512];
  logic [3:1] rq;
  logic [3:1][CELL_BITS-1:0] rc;
  always_ff @(posedge clk) begin
    rq <= {rq[2:1], train_req};
    rc <= {rc[2:1], train_cell};
    if (rq[3]) train_x <= feed_mem[rc[3]];
  end

  // log requests, periods and block marks
  int fo;
  int line_no = 0;
  longint cyc = 0;
  int n_req = 0, n_first = 0, n_last = 0, n_done = 0, n_sd = 0;
  longint last_req = -100;
  int errors = 0;
  always_ff @(posedge clk) begin
    cyc <= cyc + 1;
    if (train_req) begin
      $fwrite(fo, "req %0d %0d %0d\n", line_no, cyc, train_cell);
      if (cyc - last_req < 18) begin
        $display("ERROR: training requests %0d cycles apart", cyc - last_req);
        errors++;
      end
      last_req <= cyc;
      n_req++;
    end
    if (ctl_sync && line_active)
      $fwrite(fo, "per %0d %0d %0d %0d\n", line_no, ctl_valid, ctl_first, ctl_last);
    if (train_block_first) begin
      $fwrite(fo, "snap %0d %0d first\n", line_no, cyc);
      n_first++;
    end
    if (train_block_last) begin
      $fwrite(fo, "snap %0d %0d last\n", line_no, cyc);
      n_last++;
    end
  end

  // trace with +trace
  bit trace_on = 1'b0;
  initial trace_on = $test$plusargs("trace");
  always_ff @(posedge clk) begin
    if (trace_on && line_active) begin
      $fwrite(fo, "bin %0d %0d %09h\n", cyc, u_bnd.u_sched.gc, u_bnd.in_q);
      if (u_drain.write_valid)
        $fwrite(fo, "drw %0d %0d %0d %09h\n", cyc, u_drain.bank, u_drain.write_addr,
                u_drain.write_data);
      if (rb_rd_en) $fwrite(fo, "rbr %0d %0d %0d\n", cyc, rb_rd_bank, rb_rd_addr);
      $fwrite(fo, "rbd %0d %012h\n", cyc, rb_rd_data);
      if (u_bnd.wr_v)
        $fwrite(fo, "bdw %0d %0d %05h\n", cyc, u_bnd.wr_row, u_bnd.a_q[8][35:18]);
    end
  end

  // solver model
  int release_delay = 0;
  int block_no = 0;
  logic [7:0] addrs [78];
  initial begin
    int n;
    n = 0;
    for (int i = 0; i < N; i++)
      for (int j = i; j < N; j++) begin
        addrs[n] = 8'(16 * i + j);
        n++;
      end
  end

  // read a drained bank back to back, then release it
  task automatic solve_bank(input logic bank, input int blk);
    repeat (5) @(negedge clk);
    for (int k = 0; k < 78 + RB_LATENCY; k++) begin
      // sample the read of cycle k - RB_LATENCY, drive cycle k
      @(negedge clk);
      if (k >= RB_LATENCY)
        $fwrite(fo, "word %0d %0d %0d %0d %012h\n", line_no, blk, bank,
                addrs[k - RB_LATENCY], rb_rd_data);
      rb_rd_en   = (k < 78);
      rb_rd_bank = bank;
      rb_rd_addr = (k < 78) ? addrs[k] : 8'd0;
    end
    @(negedge clk);
    rb_rd_en = 1'b0;
    repeat (release_delay) @(negedge clk);
    bank_release    = 1'b1;
    bank_release_id = bank;
    @(negedge clk);
    bank_release = 1'b0;
  endtask

  // run the lines
  initial begin
    string lines_file, out_file, hexfile;
    int fl, is_small, guard, loading, rel, gaps, code;
    int nblocks;
    if (!$value$plusargs("lines=%s", lines_file)) $fatal(1, "+lines= missing");
    if (!$value$plusargs("out=%s", out_file)) $fatal(1, "+out= missing");
    fo = $fopen(out_file, "w");
    fl = $fopen(lines_file, "r");
    repeat (6) @(negedge clk);
    rst_n = 1'b1;
    repeat (7) @(negedge clk);
    while (!$feof(fl)) begin
      // read small, guard, loading, release delay, gap percent, hex file
      code = $fscanf(fl, "%d %d %d %d %d %s\n", is_small, guard, loading, rel, gaps, hexfile);
      if (code != 6) break;
      gap_pct = gaps;
      $readmemh(hexfile, feed_mem);
      cfg_block_small = is_small[0];
      cfg_guard       = 5'(guard);
      cfg_loading     = 18'(loading);
      release_delay   = rel;
      nblocks = is_small ? 16 : 8;

      // start the line
      @(negedge clk);
      line_start = 1'b1;
      @(negedge clk);
      line_start  = 1'b0;
      line_active = 1'b1;

      // solve every drained block, the last one before the line ends
      for (int b = 0; b < nblocks; b++) begin
        logic bk;
        @(negedge clk iff drain_done);
        bk = drain_bank;
        $fwrite(fo, "done %0d %0d %0d %0d\n", line_no, b, bk, cyc);
        n_done++;
        if (b == nblocks - 1) solve_bank(bk, b);
        else fork
          automatic logic fbk = bk;
          automatic int fb = b;
          solve_bank(fbk, fb);
        join_none
      end
      repeat (100) @(negedge clk);
      line_active = 1'b0;
      repeat (50) @(negedge clk);
      line_no++;
    end
    $display("rot_tb: %0d lines, %0d requests, %0d first, %0d last, %0d drains, %0d errors, %0d cycles",
             line_no, n_req, n_first, n_last, n_done, errors, cyc);
    $fwrite(fo, "end %0d %0d\n", errors, cyc);
    $fclose(fo);
    $finish;
  end

  // stop a hung run
  initial begin
    #50ms;
    $display("ERROR: timeout");
    $fwrite(fo, "timeout\n");
    $fclose(fo);
    $finish;
  end

endmodule
