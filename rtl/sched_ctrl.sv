// Snapshot period schedule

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

  // check the feeder latency against the schedule
  if (GC_REQ + FEED_LATENCY != GC_X0) begin : g_chk
    $error("sched_ctrl: train_x expected at gc %0d, feeder gives it at %0d",
           GC_X0, GC_REQ + FEED_LATENCY);
  end

  // Everything below prepares snapshot s in the period before it enters, and
  // train_x holds the snapshot for 18 cycles from GC_X0.
  logic [4:0] gc;
  logic       req_valid, req_first, req_last, held_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gc         <= '0;
      ts_step    <= 1'b0;
      ts_enter   <= 1'b0;
      train_req  <= 1'b0;
      req_valid  <= 1'b0;
      req_first  <= 1'b0;
      req_last   <= 1'b0;
      held_valid <= 1'b0;
      x0_valid   <= 1'b0;
      sn_valid   <= '0;
      ctl_sync   <= 1'b0;
      ctl_valid  <= 1'b0;
      ctl_first  <= 1'b0;
      ctl_last   <= 1'b0;
    end else begin
      // count the period, step train_seq
      gc       <= (gc == 5'(SNAP_CYCLES - 1)) ? 5'd0 : gc + 5'd1;
      ts_step  <= (gc == 5'(GC_STEP - 1));
      ts_enter <= (gc == 5'(GC_SYNC - 1));

      // request the training read
      train_req <= (gc == 5'(GC_REQ - 1)) && ts_valid;
      if (gc == 5'(GC_REQ - 1)) begin
        req_valid <= ts_valid;
        req_first <= ts_first;
        req_last  <= ts_last;
      end

      // hand x[0] to the boundary
      x0_valid <= (gc == 5'(GC_X0)) && req_valid;
      if (gc == 5'(GC_X0)) held_valid <= req_valid;

      // drive ctl_ for the period
      ctl_sync <= (gc == 5'(GC_SYNC - 1));
      if (gc == 5'(GC_SYNC - 1)) begin
        ctl_valid <= req_valid;
        ctl_first <= req_first;
        ctl_last  <= req_last;
      end

      // send elements to the tiles
      for (int t = 0; t < TILES; t++)
        sn_valid[t] <= SN_V[t][gc] && held_valid;
    end
  end

  // data registers
  always_ff @(posedge clk) begin
    if (gc == 5'(GC_REQ - 1)) train_cell <= ts_cell;
    if (gc == 5'(GC_X0)) x0_data <= train_x[CW-1:0];
    for (int t = 0; t < TILES; t++)
      if (SN_V[t][gc]) sn_data[t] <= train_x[CW * SN_EL[t][gc] +: CW];
  end

endmodule
