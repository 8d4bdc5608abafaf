// Tile element schedule

module tile_sched
  import stap_pkg::*;
  import stap_sched_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,      // synchronous, active low
  input  logic [1:0]           tile_id,
  input  logic                 ctl_sync,
  input  logic                 ctl_valid,
  input  logic                 ctl_first,
  input  logic                 ctl_last,
  // rot_unit input for the next cycle
  output logic [1:0]           in_src,     // 0 none, 1 sn_, 2 register file, 3 forward
  output logic [4:0]           in_xad,
  output logic [DLY_W-1:0]     in_dly,
  // R read, port 1
  output logic                 rr_v,
  output logic [4:0]           rr_ad,
  output logic                 rr_seed,
  // write-back
  output logic                 wb_rv,
  output logic [4:0]           wb_rad,
  output logic                 wb_xv,
  output logic [4:0]           wb_xad,
  output logic                 wb_sd,
  output logic                 wb_sdv,
  // drain read, port 2
  output logic                 dr_v,
  output logic [4:0]           dr_rad,
  output logic [7:0]           dr_bad
);

  logic [4:0] count, gc;
  logic [HIST-1:0] h_valid, h_first, h_last;

  // ctl_sync marks gc 0
  assign gc = ctl_sync ? 5'd0 : count;

  // count the period, shift the flag history
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count   <= '0;
      h_valid <= '0;
      h_first <= '0;
      h_last  <= '0;
    end else begin
      count <= (gc == 5'(SNAP_CYCLES - 1)) ? 5'd0 : gc + 5'd1;
      if (ctl_sync) begin
        h_valid <= {h_valid[HIST-2:0], ctl_valid};
        h_first <= {h_first[HIST-2:0], ctl_valid & ctl_first};
        h_last  <= {h_last[HIST-2:0], ctl_valid & ctl_last};
      end
    end
  end

  // Look up the tables by tile and gc. The flags of the snapshot that an entry
  // belongs to seed R (first), write R and sd_ (valid) and start the drain (last).
  always_comb begin
    in_src  = T_IN_SRC[tile_id][gc];
    in_xad  = T_IN_XAD[tile_id][gc];
    in_dly  = T_IN_DLY[tile_id][gc];
    rr_v    = T_RR_V[tile_id][gc];
    rr_ad   = T_RR_AD[tile_id][gc];
    rr_seed = h_first[T_RR_LAG[tile_id][gc]];
    wb_rv   = T_WB_V[tile_id][gc] & h_valid[T_WB_LAG[tile_id][gc]];
    wb_rad  = T_WB_RAD[tile_id][gc];
    wb_xv   = T_WB_XV[tile_id][gc];
    wb_xad  = T_WB_XAD[tile_id][gc];
    wb_sd   = T_WB_SD[tile_id][gc];
    wb_sdv  = T_WB_SD[tile_id][gc] & h_valid[T_WB_LAG[tile_id][gc]];
    dr_v    = T_DR_V[tile_id][gc] & h_last[T_DR_LAG[tile_id][gc]];
    dr_rad  = T_DR_RAD[tile_id][gc];
    dr_bad  = T_DR_BAD[tile_id][gc];
  end

endmodule
