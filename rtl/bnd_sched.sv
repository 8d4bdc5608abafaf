// Boundary row schedule

module bnd_sched
  import stap_pkg::*;
  import stap_sched_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       ctl_sync,
  input  logic       ctl_valid,
  input  logic       ctl_first,
  input  logic       ctl_last,
  output logic [2:0] in_src,     // 0 x0, t+1 tile t's sd_
  output logic [3:0] rd_row,
  output logic       rd_seed,
  output logic       wr_v,
  output logic [3:0] wr_row,
  output logic       dr_v,
  output logic [3:0] dr_row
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

  // look up the row tables
  always_comb begin
    in_src  = B_IN_SRC[gc];
    rd_row  = B_RD_ROW[gc];
    rd_seed = h_first[B_RD_LAG[gc]];
    wr_v    = B_WR_V[gc] & h_valid[B_WR_LAG[gc]];
    wr_row  = B_WR_ROW[gc];
    dr_v    = B_DR_V[gc] & h_last[B_DR_LAG[gc]];
    dr_row  = B_DR_ROW[gc];
  end

endmodule
