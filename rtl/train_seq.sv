// Training cells and bank wait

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
  logic       clear, launch, snap_last, block_last, bank_free;

  // block and bank status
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
    .launch      (launch)
  );

  // Find the cell of snapshot k. A side that runs past cell 0 or 511 takes
  // its missing cells from the other side. Bits 11:9 are zero for a valid cell.
  logic signed [11:0] base, lo_end, hi_start, right_room, left_count, cell_k;
  always_comb begin
    base       = cfg_block_small ? 12'(block) * 12'sd32 : 12'(block) * 12'sd64;
    lo_end     = base - 12'(cfg_guard);                       // left side ends below
    hi_start   = base + (cfg_block_small ? 12'sd32 : 12'sd64) + 12'(cfg_guard);
    right_room = 12'sd512 - hi_start;
    if (lo_end < 12'sd24)
      left_count = (lo_end < 0) ? 12'sd0 : lo_end;
    else if (right_room < 12'sd24)
      left_count = 12'sd48 - ((right_room < 0) ? 12'sd0 : right_room);
    else
      left_count = 12'sd24;
    if (12'(k) < left_count) cell_k = lo_end - left_count + 12'(k);
    else                     cell_k = hi_start + 12'(k) - left_count;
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
      // advance snapshot and block
      if (clear) begin
        block <= '0;
        k     <= '0;
      end else if (launch) begin
        k <= snap_last ? 6'd0 : k + 6'd1;
        if (snap_last) block <= block + 4'd1;
      end

      // A bank is busy from its block's first snapshot until bank_release.
      if (clear) busy <= '0;
      else begin
        if (bank_release) busy[bank_release_id] <= 1'b0;
        if (launch && k == 6'd0) busy[block[0]] <= 1'b1;
      end

      // hand the snapshot to sched_ctrl
      if (ts_step) begin
        ts_valid <= launch;
        ts_first <= (k == 6'd0);
        ts_last  <= snap_last;
        ts_cell  <= cell_k[CELL_BITS-1:0];
      end

      // mark block start and end
      train_block_first <= ts_enter && ts_valid && ts_first;
      train_block_last  <= ts_enter && ts_valid && ts_last;
    end
  end

  /* verilator lint_off UNUSEDSIGNAL */
  logic unused;
  assign unused = ^cell_k[11:CELL_BITS];
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
