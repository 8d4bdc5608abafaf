// Loop latency monitors

// R element loop of one tile
// A write is paired with the read of the same entry for the same snapshot,
// never with the entry's latest read. The entry is read every period, so a
// loop longer than the 18-cycle period would otherwise pair with the next
// period's read and look short.
module r_loop_monitor
  import stap_pkg::*;
  import stap_sched_pkg::*;
(
  input logic       clk,
  input logic       rst_n,
  input logic [1:0] tile_id,
  input logic       ctl_sync,
  input logic [4:0] gc,
  input logic       rr_v,
  input logic [4:0] rr_ad,
  input logic       wb_rv,
  input logic [4:0] wb_rad
);

  int limit = R_LOOP_MAX;
  initial void'($value$plusargs("r_loop_limit=%d", limit));

  int unsigned cycle = 0;
  int periods = 0;
  bit reset_seen = 1'b0;
  int read_snapshot [RF_N][HIST];
  int unsigned read_cycle [RF_N][HIST];
  longint unsigned count = 0;
  int unsigned shortest = '1, longest = 0, misses = 0;

  task automatic miss(input string text);
    if (misses < 5) $display("LOOP FAIL r_element tile %0d: %s", tile_id, text);
    misses++;
  endtask

  // start with no reads
  initial
    for (int e = 0; e < RF_N; e++)
      for (int h = 0; h < HIST; h++) read_snapshot[e][h] = -1;

  always @(posedge clk) begin
    int snapshot;
    int unsigned span;
    cycle <= cycle + 1;
    if (ctl_sync) periods <= periods + 1;
    reset_seen <= reset_seen | !rst_n;

    if (!rst_n) begin
      for (int e = 0; e < RF_N; e++)
        for (int h = 0; h < HIST; h++) read_snapshot[e][h] = -1;
    end else if (reset_seen) begin
      // stamp the read with its snapshot
      if (rr_v) begin
        snapshot = periods - 1 - int'(T_RR_LAG[tile_id][gc]);
        if (snapshot >= 0) begin
          read_snapshot[rr_ad][snapshot % HIST] = snapshot;
          read_cycle[rr_ad][snapshot % HIST] = cycle;
        end
      end

      // pair the write with that read
      if (wb_rv) begin
        snapshot = periods - 1 - int'(T_WB_LAG[tile_id][gc]);
        if (snapshot < 0 || read_snapshot[wb_rad][snapshot % HIST] != snapshot) begin
          miss($sformatf("entry %0d of snapshot %0d written at cycle %0d with no read", wb_rad, snapshot, cycle));
        end else begin
          span = cycle - read_cycle[wb_rad][snapshot % HIST];
          count++;
          if (span < shortest) shortest = span;
          if (span > longest) longest = span;
          if (span > limit)
            miss($sformatf("entry %0d of snapshot %0d written %0d cycles after its read at cycle %0d, limit %0d",
                           wb_rad, snapshot, span, cycle, limit));
        end
      end
    end
  end

  // report the figures
  final begin
    if (count == 0) begin
      $display("LOOP r_element tile %0d: 0 samples, limit %0d", tile_id, limit);
      $display("LOOP FAIL r_element tile %0d: no R write seen", tile_id);
    end else begin
      $display("LOOP r_element tile %0d: %0d samples, %0d to %0d cycles, limit %0d",
               tile_id, count, shortest, longest, limit);
    end
    if (misses > 0) $display("LOOP FAIL r_element tile %0d: %0d failures, the first shown above", tile_id, misses);
  end

endmodule

// row loop of the boundary unit
// The boundary writes the diagonal of row i B_DIAG_WR cycles after x[i] is in
// its input register, and that write names the row and, through its flag lag,
// the snapshot. The load of x[i] is therefore labelled when its row is written.
module row_loop_monitor
  import stap_pkg::*;
  import stap_sched_pkg::*;
(
  input logic             clk,
  input logic             rst_n,
  input logic [2:0]       in_src,
  input logic             x0_valid,
  input logic [TILES-1:0] sd_valid,
  input logic             ctl_sync,
  input logic [4:0]       gc,
  input logic             wr_v,
  input logic [3:0]       wr_row
);

  localparam int RING = 64;

  int limit = D_ROW;
  initial void'($value$plusargs("row_loop_limit=%d", limit));

  int unsigned cycle = 0;
  int periods = 0;
  bit reset_seen = 1'b0;
  int unsigned load_cycle [RING];
  bit load_valid [RING];
  int row_snapshot [HIST][N];
  int unsigned row_cycle [HIST][N];
  longint unsigned count = 0;
  int unsigned shortest = '1, longest = 0, misses = 0;

  task automatic miss(input string text);
    if (misses < 5) $display("LOOP FAIL row: %s", text);
    misses++;
  endtask

  // start with no rows
  initial
    for (int h = 0; h < HIST; h++)
      for (int i = 0; i < N; i++) row_snapshot[h][i] = -1;

  always @(posedge clk) begin
    int snapshot, row, slot;
    int unsigned loaded, span;
    bit valid;
    cycle <= cycle + 1;
    if (ctl_sync) periods <= periods + 1;
    reset_seen <= reset_seen | !rst_n;

    // note what the input register takes at this edge
    valid = in_src == 3'd0 ? x0_valid : in_src <= 3'(TILES) ? sd_valid[in_src - 3'd1] : 1'b0;
    load_cycle[cycle % RING] = cycle;
    load_valid[cycle % RING] = valid;

    if (!rst_n) begin
      for (int h = 0; h < HIST; h++)
        for (int i = 0; i < N; i++) row_snapshot[h][i] = -1;
    end else if (reset_seen) begin
      // every x offered to the boundary must be taken
      if (x0_valid && in_src != 3'd0)
        miss($sformatf("x[0] offered at cycle %0d while the input register takes source %0d", cycle, in_src));
      for (int t = 0; t < TILES; t++)
        if (sd_valid[t] && in_src != 3'(t + 1))
          miss($sformatf("tile %0d returned x on sd_ at cycle %0d while the input register takes source %0d",
                         t, cycle, in_src));

      // label the load of the row written now
      if (wr_v) begin
        row = int'(wr_row);
        snapshot = periods - 1 - int'(B_WR_LAG[gc]);
        loaded = cycle - B_DIAG_WR - 1;
        slot = snapshot < 0 ? 0 : snapshot % HIST;
        if (snapshot < 0 || load_cycle[loaded % RING] != loaded || !load_valid[loaded % RING]) begin
          miss($sformatf("row %0d of snapshot %0d written at cycle %0d with no valid x loaded at cycle %0d",
                         row, snapshot, cycle, loaded));
        end else begin
          row_snapshot[slot][row] = snapshot;
          row_cycle[slot][row] = loaded;

          // time x[row] against x[row - 1] of the same snapshot
          if (row > 0) begin
            if (row_snapshot[slot][row - 1] != snapshot) begin
              miss($sformatf("x[%0d] of snapshot %0d loaded at cycle %0d with no x[%0d] before it",
                             row, snapshot, loaded, row - 1));
            end else begin
              span = loaded - row_cycle[slot][row - 1];
              count++;
              if (span < shortest) shortest = span;
              if (span > longest) longest = span;
              if (span > limit)
                miss($sformatf("x[%0d] of snapshot %0d loaded %0d cycles after x[%0d], at cycle %0d, limit %0d",
                               row, snapshot, span, row - 1, loaded, limit));
            end
          end
        end
      end
    end
  end

  // report the figures
  final begin
    if (count == 0) begin
      $display("LOOP row: 0 samples, limit %0d", limit);
      $display("LOOP FAIL row: no x[i+1] returned");
    end else begin
      $display("LOOP row: %0d samples, %0d to %0d cycles, limit %0d", count, shortest, longest, limit);
    end
    if (misses > 0) $display("LOOP FAIL row: %0d failures, the first shown above", misses);
  end

endmodule

bind tile_sched r_loop_monitor u_r_loop_monitor (
  .clk, .rst_n, .tile_id, .ctl_sync, .gc, .rr_v, .rr_ad, .wb_rv, .wb_rad);

bind boundary row_loop_monitor u_row_loop_monitor (
  .clk, .rst_n, .in_src, .x0_valid, .sd_valid, .ctl_sync(ctl_sync_q), .gc(u_sched.gc),
  .wr_v, .wr_row);
