// Direction bit history

module rot_hist
  import stap_sched_pkg::*;
(
  input  logic                  clk,
  // broadcast from the port registers
  input  logic [1:0]            bc_quad,
  input  logic [15:0]           bc_phase,
  input  logic [15:0]           bc_angle,
  // delay tags from rot_unit
  input  logic [DLY_W-1:0]      dly_q,
  input  logic [7:0][DLY_W-1:0] dly_p,
  input  logic [7:0][DLY_W-1:0] dly_a,
  // bits for rot_unit
  output logic [1:0]            q_bits,
  output logic [15:0]           p_bits,
  output logic [15:0]           a_bits
);

  // An element that starts d cycles after the row's live element needs every
  // stage's bits from d cycles ago. Entry d holds the broadcast of d cycles ago.
  logic [HIST_DLY:0][1:0]  hq;
  logic [HIST_DLY:0][15:0] hp;
  logic [HIST_DLY:0][15:0] ha;

  assign hq[0] = bc_quad;
  assign hp[0] = bc_phase;
  assign ha[0] = bc_angle;

  // delay the broadcast
  always_ff @(posedge clk) begin
    for (int d = 1; d <= HIST_DLY; d++) begin
      hq[d] <= hq[d-1];
      hp[d] <= hp[d-1];
      ha[d] <= ha[d-1];
    end
  end

  // select by delay tag
  assign q_bits = hq[dly_q];
  for (genvar k = 0; k < 8; k++) begin : g_stage
    assign p_bits[2*k +: 2] = hp[dly_p[k]][2*k +: 2];
    assign a_bits[2*k +: 2] = ha[dly_a[k]][2*k +: 2];
  end

endmodule
