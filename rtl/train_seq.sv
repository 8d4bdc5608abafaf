// Training cells of each block and the bank wait.
//
// Block b of B cells (64, or 32 with cfg_block_small) trains on the 24 cells
// beyond the guard band G on each side, kB-G-24 .. kB-G-1 and
// kB+B+G .. kB+B+G+23; a side that runs past cell 0 or 511 takes its missing
// cells from the other side, continuing outward.  The 48 cells are issued in
// ascending order, one at each ts_step.  The first snapshot of block b waits
// until bank b mod 2 is free: both banks are free at a line start, a bank
// becomes busy when a block's first snapshot is issued, and bank_release
// frees it.  train_block_first / train_block_last pulse in the cycle the
// block's first / 48th snapshot enters the tiles.

module train_seq
  import stap_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 line_start,
  input  logic                 line_active,
  input  logic                 cfg_block_small,
  input  logic [4:0]           cfg_guard,
  input  logic                 bank_release,
  input  logic                 bank_release_id,
  // sched_ctrl
  input  logic                 ts_step,
  input  logic                 ts_enter,
  output logic                 ts_valid,
  output logic [CELL_BITS-1:0] ts_cell,
  output logic                 ts_first,
  output logic                 ts_last,
  // perf
  output logic                 train_block_first,
  output logic                 train_block_last
);

  logic [3:0] block;
  logic [5:0] k;
  logic [1:0] busy;
  logic       clear, issue, snap_last, block_last, bank_free;

  assign snap_last  = (k == 6'(TRAIN - 1));
  assign block_last = cfg_block_small ? (block == 4'd15) : (block == 4'd7);
  assign bank_free  = !busy[block[0]];

  train_fsm u_fsm (
    .clk        (clk),
    .rst_n      (rst_n),
    .line_start (line_start),
    .line_active(line_active),
    .step       (ts_step),
    .bank_free  (bank_free),
    .snap_last  (snap_last),
    .block_last (block_last),
    .clear      (clear),
    .issue      (issue)
  );

  // cell of snapshot k of the block (bits 11:9 are zero for a valid cell)
  logic signed [11:0] base, lo_end, hi_start, avail_r, nl, cell_k;
  always_comb begin
    base     = cfg_block_small ? 12'(block) * 12'sd32 : 12'(block) * 12'sd64;
    lo_end   = base - 12'(cfg_guard);                       // left side ends below
    hi_start = base + (cfg_block_small ? 12'sd32 : 12'sd64) + 12'(cfg_guard);
    avail_r  = 12'sd512 - hi_start;
    if (lo_end < 12'sd24)
      nl = (lo_end < 0) ? 12'sd0 : lo_end;
    else if (avail_r < 12'sd24)
      nl = 12'sd48 - ((avail_r < 0) ? 12'sd0 : avail_r);
    else
      nl = 12'sd24;
    if (12'(k) < nl) cell_k = lo_end - nl + 12'(k);
    else             cell_k = hi_start + 12'(k) - nl;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block             <= '0;
      k                 <= '0;
      busy              <= '0;
      ts_valid          <= 1'b0;
      ts_first          <= 1'b0;
      ts_last           <= 1'b0;
      ts_cell           <= '0;
      train_block_first <= 1'b0;
      train_block_last  <= 1'b0;
    end else begin
      if (clear) begin
        block <= '0;
        k     <= '0;
      end else if (issue) begin
        k <= snap_last ? 6'd0 : k + 6'd1;
        if (snap_last) block <= block + 4'd1;
      end
      if (clear) busy <= '0;
      else begin
        if (bank_release) busy[bank_release_id] <= 1'b0;
        if (issue && k == 6'd0) busy[block[0]] <= 1'b1;
      end
      if (ts_step) begin
        ts_valid <= issue;
        ts_first <= (k == 6'd0);
        ts_last  <= snap_last;
        ts_cell  <= cell_k[CELL_BITS-1:0];
      end
      train_block_first <= ts_enter && ts_valid && ts_first;
      train_block_last  <= ts_enter && ts_valid && ts_last;
    end
  end

  /* verilator lint_off UNUSEDSIGNAL */
  logic unused;
  assign unused = ^cell_k[11:CELL_BITS];
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
