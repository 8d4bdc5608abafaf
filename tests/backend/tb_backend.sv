// Back-end testbench

`timescale 1ns / 1ps

module tb_backend;
  import stap_pkg::*;

  localparam int MAX_BLOCKS = 16;

  int errors = 0;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4.34 clk = ~clk;

  // settings from the command line
  int    blocks;
  int    block_small;
  int    out_shift;
  int    lines;
  int    ready_mode;
  int    ack_mode;
  int    drain_period;
  int    timeout;
  string vector_dir;

  // vectors
  logic [47:0] bank_image [MAX_BLOCKS * 256];
  logic [31:0] sample_image [CELLS * N];
  logic [31:0] steer_image [N];

  // line control, configuration
  logic              line_start;
  logic              line_active;
  logic              cfg_block_small;
  logic [5:0]        cfg_out_shift;
  logic [31:0]       cfg_steer [N];

  // units under test
  logic              drain_done;
  logic              drain_bank;
  logic              bank_release;
  logic              bank_release_id;
  logic              rb_rd_en;
  logic              rb_rd_bank;
  logic [7:0]        rb_rd_addr;
  logic [47:0]       rb_rd_data;

  logic              sv_valid;
  logic [CW-1:0]     sv_a;
  logic [CW-1:0]     sv_b;
  logic              sv_conj;
  logic [5:0]        sv_shift;
  logic              sv_load;
  logic              sv_sub;
  logic              sv_last;
  logic              fl_valid;
  logic [CW-1:0]     fl_a;
  logic [CW-1:0]     fl_b;
  logic              fl_conj;
  logic [5:0]        fl_shift;
  logic              fl_load;
  logic              fl_sub;
  logic              fl_last;
  logic signed [ACC_W-1:0] acc_i;
  logic signed [ACC_W-1:0] acc_q;
  logic              sv_done;
  logic              fl_done;

  logic              recip_start;
  logic [W-1:0]      recip_r;
  logic              recip_done;
  logic [W-2:0]      recip_q;
  logic signed [EXP_W-1:0] recip_er;

  logic              dp_start;
  logic              dp_fwd;
  logic [3:0]        dp_k;
  logic [3:0]        dp_idx;
  logic              dp_init;
  logic              dp_term;
  logic              dp_last;
  logic              dp_n1;
  logic              dp_n2;
  logic              dp_n1p;
  logic              dp_n2p;
  logic              dp_to_back;
  logic              dp_scale;
  logic              term_rd_req;
  logic [7:0]        term_rd_addr;
  logic              bank;
  logic              diag_start;
  logic              diag_rd_req;
  logic [3:0]        diag_k;
  logic              diag_grant;
  logic [3:0]        recip_count;
  logic              weights_ready;
  logic              filter_done;
  logic [N*CW-1:0]   wf_data;
  logic signed [EXP_W-1:0] w_exp;

  logic              fx_req;
  logic [CELL_BITS-1:0] fx_cell;
  logic              fx_ack;
  logic [N*32-1:0]   fx_data;
  logic              fx_valid;
  logic              reserve;
  logic              iss_valid;
  logic [3:0]        iss_idx;
  logic              iss_first;
  logic              iss_last;
  logic              credit_ok;

  logic              y_valid;
  logic              y_ready;
  logic [31:0]       y_data;
  logic              y_last;

  cmac u_cmac (.*);

  recip u_recip (
    .clk   (clk),
    .rst_n (rst_n),
    .start (recip_start),
    .r     (recip_r),
    .done  (recip_done),
    .q     (recip_q),
    .er    (recip_er)
  );

  solver u_solver (.*);
  solve_ctrl u_solve_ctrl (.*);
  diag_seq u_diag_seq (.*);
  filter u_filter (.*);
  filter_ctrl u_filter_ctrl (.*);

  // R banks, read latency 3
  logic [47:0] banks [2][256];
  logic [47:0] read_pipe [3];
  logic [2:0]  read_valid;
  logic        released [2];

  always_ff @(posedge clk) begin
    read_pipe[0] <= banks[rb_rd_bank][rb_rd_addr];
    read_pipe[1] <= read_pipe[0];
    read_pipe[2] <= read_pipe[1];
    read_valid <= {read_valid[1:0], rb_rd_en};
    if (rb_rd_en && released[rb_rd_bank]) begin
      $display("ERROR: read of released bank %0d at %0t", rb_rd_bank, $time);
      errors++;
    end
  end

  // garbage outside the answer cycle
  assign rb_rd_data = read_valid[2] ? read_pipe[2] : 48'hA5A5_5A5A_A5A5;

  // feeder, random grant and latency 3
  logic [CELL_BITS-1:0] fx_pipe [3];
  logic [2:0]           fx_pipe_valid;
  logic                 grant_ok;
  int                   expect_cell;

  always_ff @(posedge clk) begin
    case (ack_mode)
      0: grant_ok <= 1'b1;
      1: grant_ok <= ($urandom_range(0, 3) != 0);
      default: grant_ok <= ($urandom_range(0, 1) != 0);
    endcase
  end

  assign fx_ack = fx_req && grant_ok;

  always_ff @(posedge clk) begin
    fx_pipe[0] <= fx_cell;
    fx_pipe[1] <= fx_pipe[0];
    fx_pipe[2] <= fx_pipe[1];
    if (!rst_n) begin
      fx_pipe_valid <= '0;
    end else begin
      fx_pipe_valid <= {fx_pipe_valid[1:0], fx_ack};
    end
    if (fx_ack) begin
      if (int'(fx_cell) != expect_cell) begin
        $display("ERROR: filter read cell %0d, expected %0d", fx_cell, expect_cell);
        errors++;
      end
      expect_cell = (expect_cell + 1) % CELLS;
    end
  end

  assign fx_valid = fx_pipe_valid[2];

  always_comb begin
    fx_data = {(N*32){1'b1}};
    if (fx_valid) begin
      for (int k = 0; k < N; k++) begin
        fx_data[32*k +: 32] = sample_image[int'(fx_pipe[2]) * N + k];
      end
    end
  end

  // detector back-pressure
  int stall_left;

  always_ff @(posedge clk) begin
    case (ready_mode)
      0: y_ready <= 1'b1;
      1: y_ready <= ($urandom_range(0, 2) != 0);
      default: begin
        if (stall_left > 0) begin
          stall_left <= stall_left - 1;
          y_ready <= 1'b0;
        end else if ($urandom_range(0, 199) == 0) begin
          stall_left <= $urandom_range(50, 3000);
          y_ready <= 1'b0;
        end else begin
          y_ready <= ($urandom_range(0, 3) != 0);
        end
      end
    endcase
  end

  // records
  int  log_file;
  int  out_count;
  int  cycle;
  int  solve_begin;
  int  filter_begin;
  int  line_begin;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always_ff @(posedge clk) begin
    if (dp_start) begin
      solve_begin <= cycle;
    end
    if (weights_ready) begin
      filter_begin <= cycle;
      $fwrite(log_file, "W %0d", w_exp);
      for (int k = 0; k < N; k++) begin
        $fwrite(log_file, " %09h", wf_data[CW*k +: CW]);
      end
      $fwrite(log_file, "\n");
      $fwrite(log_file, "S %0d\n", cycle - solve_begin);
    end
    if (filter_done) begin
      $fwrite(log_file, "F %0d\n", cycle - filter_begin);
    end
    if (y_valid && y_ready) begin
      $fwrite(log_file, "Y %08h %0d\n", y_data, y_last);
    end
  end

  // u at the turn to back substitution
  logic to_back_seen;

  always_ff @(posedge clk) begin
    to_back_seen <= dp_to_back;
    if (to_back_seen) begin
      $fwrite(log_file, "U");
      for (int k = 0; k < N; k++) begin
        $fwrite(log_file, " %05h,%05h,%0d", u_solver.store_i[k] & 18'h3FFFF,
                u_solver.store_q[k] & 18'h3FFFF, u_solver.store_e[k]);
      end
      $fwrite(log_file, "\n");
    end
  end

  // drains and releases, as the training side would give them
  int drained;
  int release_count;
  int next_drain;
  int release_cycle [MAX_BLOCKS];

  task automatic drain_block(input int b);
    for (int a = 0; a < 256; a++) begin
      banks[b % 2][a] = bank_image[b * 256 + a];
    end
    released[b % 2] = 1'b0;
    drain_bank = 1'(b % 2);
    drain_done = 1'b1;
  endtask

  always @(posedge clk) begin
    if (bank_release) begin
      if (release_count >= blocks) begin
        $display("ERROR: release beyond the line");
        errors++;
      end else begin
        if (int'(bank_release_id) != release_count % 2) begin
          $display("ERROR: released bank %0d for block %0d", bank_release_id, release_count);
          errors++;
        end
        release_cycle[release_count] = cycle;
        released[bank_release_id] = 1'b1;
        release_count++;
      end
    end
  end

  task automatic run_line(input int line);
    int stop;
    @(negedge clk);
    line_start = 1'b1;
    line_begin = cycle;
    @(negedge clk);
    line_start = 1'b0;
    line_active = 1'b1;
    drained = 0;
    release_count = 0;
    expect_cell = 0;
    next_drain = cycle + drain_period;
    out_count = 0;
    stop = cycle + timeout;
    while (out_count < CELLS && cycle < stop) begin
      @(negedge clk);
      drain_done = 1'b0;
      if (drained < blocks && cycle >= next_drain
          && (drained < 2 || release_count >= drained - 1)) begin
        drain_block(drained);
        drained++;
        next_drain = cycle + drain_period;
      end
      if (y_valid && y_ready) begin
        if (y_last != (out_count == CELLS - 1)) begin
          $display("ERROR: last flag %0d on cell %0d", y_last, out_count);
          errors++;
        end
        out_count++;
      end
    end
    @(negedge clk);
    drain_done = 1'b0;
    line_active = 1'b0;
    if (out_count < CELLS) begin
      $display("ERROR: line %0d timed out after %0d outputs", line, out_count);
      errors++;
    end
    if (release_count != blocks) begin
      $display("ERROR: %0d releases for %0d blocks", release_count, blocks);
      errors++;
    end
    $fwrite(log_file, "L %0d\n", cycle - line_begin);
  endtask

  initial begin
    if (!$value$plusargs("dir=%s", vector_dir)) vector_dir = ".";
    if (!$value$plusargs("blocks=%d", blocks)) blocks = 8;
    if (!$value$plusargs("small=%d", block_small)) block_small = 0;
    if (!$value$plusargs("shift=%d", out_shift)) out_shift = 0;
    if (!$value$plusargs("lines=%d", lines)) lines = 1;
    if (!$value$plusargs("ready=%d", ready_mode)) ready_mode = 0;
    if (!$value$plusargs("ack=%d", ack_mode)) ack_mode = 0;
    if (!$value$plusargs("period=%d", drain_period)) drain_period = 864;
    if (!$value$plusargs("timeout=%d", timeout)) timeout = 200000;

    $readmemh({vector_dir, "/bank.hex"}, bank_image);
    $readmemh({vector_dir, "/samples.hex"}, sample_image);
    $readmemh({vector_dir, "/steer.hex"}, steer_image);
    log_file = $fopen({vector_dir, "/result.txt"}, "w");

    cycle = 0;
    stall_left = 0;
    line_start = 1'b0;
    line_active = 1'b0;
    drain_done = 1'b0;
    drain_bank = 1'b0;
    released[0] = 1'b0;
    released[1] = 1'b0;
    cfg_block_small = 1'(block_small);
    cfg_out_shift = 6'(out_shift);
    for (int k = 0; k < N; k++) begin
      cfg_steer[k] = steer_image[k];
    end

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);

    for (int line = 0; line < lines; line++) begin
      run_line(line);
      repeat (5) @(negedge clk);
    end

    $fwrite(log_file, "E %0d\n", errors);
    $fclose(log_file);
    $finish;
  end

endmodule
