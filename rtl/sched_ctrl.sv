// Global snapshot-period schedule.
//
// A free-running counter gc of the 18-cycle snapshot period; snapshot s's
// x[0] is in the boundary's input register at gc = 0 of period s.  In period
// s-1 sched_ctrl asks train_seq for snapshot s (ts_step), issues its training
// read to the feeder (train_req at gc = GC_REQ, so train_x is valid from
// gc = GC_X0 for 18 cycles), hands x[0] to the boundary and drives ctl_ for
// it at gc = GC_SYNC.  The other elements go to the tiles on sn_ at the
// cycles of the generated table SN_V / SN_EL.

module sched_ctrl
  import stap_pkg::*;
  import stap_sched_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  // train_seq
  output logic                   ts_step,     // decide the next snapshot
  output logic                   ts_enter,    // the decided snapshot enters next cycle
  input  logic                   ts_valid,
  input  logic [CELL_BITS-1:0]   ts_cell,
  input  logic                   ts_first,
  input  logic                   ts_last,
  // feeder
  output logic                   train_req,
  output logic [CELL_BITS-1:0]   train_cell,
  input  logic [N*CW-1:0]        train_x,
  // boundary
  output logic                   x0_valid,
  output logic [CW-1:0]          x0_data,
  // tiles
  output logic [TILES-1:0]       sn_valid,
  output logic [TILES-1:0][CW-1:0] sn_data,
  output logic                   ctl_sync,
  output logic                   ctl_valid,
  output logic                   ctl_first,
  output logic                   ctl_last
);

  if (GC_REQ + FEED_LATENCY != GC_X0) begin : g_chk
    $error("sched_ctrl: train_x expected at gc %0d, feeder gives it at %0d",
           GC_X0, GC_REQ + FEED_LATENCY);
  end

  logic [4:0] gc;
  logic       req_v, req_f, req_l, cur_v;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gc        <= '0;
      ts_step   <= 1'b0;
      ts_enter  <= 1'b0;
      train_req <= 1'b0;
      req_v     <= 1'b0;
      req_f     <= 1'b0;
      req_l     <= 1'b0;
      cur_v     <= 1'b0;
      x0_valid  <= 1'b0;
      sn_valid  <= '0;
      ctl_sync  <= 1'b0;
      ctl_valid <= 1'b0;
      ctl_first <= 1'b0;
      ctl_last  <= 1'b0;
    end else begin
      gc       <= (gc == 5'(SNAP_CYCLES - 1)) ? 5'd0 : gc + 5'd1;
      ts_step  <= (gc == 5'(GC_STEP - 1));
      ts_enter <= (gc == 5'(GC_SYNC - 1));
      // training read for the next snapshot
      train_req <= (gc == 5'(GC_REQ - 1)) && ts_valid;
      if (gc == 5'(GC_REQ - 1)) begin
        req_v <= ts_valid;
        req_f <= ts_first;
        req_l <= ts_last;
      end
      // x[0] to the boundary, flags of the snapshot whose data is held
      x0_valid <= (gc == 5'(GC_X0)) && req_v;
      if (gc == 5'(GC_X0)) cur_v <= req_v;
      // period control
      ctl_sync <= (gc == 5'(GC_SYNC - 1));
      if (gc == 5'(GC_SYNC - 1)) begin
        ctl_valid <= req_v;
        ctl_first <= req_f;
        ctl_last  <= req_l;
      end
      // snapshot elements to the tiles
      for (int t = 0; t < TILES; t++)
        sn_valid[t] <= SN_V[t][gc] && cur_v;
    end
  end

  always_ff @(posedge clk) begin
    if (gc == 5'(GC_REQ - 1)) train_cell <= ts_cell;
    if (gc == 5'(GC_X0)) x0_data <= train_x[CW-1:0];
    for (int t = 0; t < TILES; t++)
      if (SN_V[t][gc]) sn_data[t] <= train_x[CW * SN_EL[t][gc] +: CW];
  end

endmodule
