// Direction bit history

module rot_hist
  import stap_sched_pkg::*;
(
  input  logic                  clk,
  // broadcast from the port registers
  input  logic [1:0]            bc_quad,
  input  logic [15:0]           bc_phase,
  input  logic [15:0]           bc_angle,
  // delay tags that the rot_unit stages hold in the next cycle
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
  // The bits are picked a cycle early, so entry HIST_DLY is never read.
  logic [HIST_DLY-1:0][1:0]  hq;
  logic [HIST_DLY-1:0][15:0] hp;
  logic [HIST_DLY-1:0][15:0] ha;

  assign hq[0] = bc_quad;
  assign hp[0] = bc_phase;
  assign ha[0] = bc_angle;

  // delay the broadcast
  always_ff @(posedge clk) begin
    for (int d = 1; d < HIST_DLY; d++) begin
      hq[d] <= hq[d-1];
      hp[d] <= hp[d-1];
      ha[d] <= ha[d-1];
    end
  end

  // entry that becomes entry dly in the next cycle
  function automatic logic [DLY_W-1:0] ahead(input logic [DLY_W-1:0] dly);
    return (dly == '0) ? '0 : dly - DLY_W'(1);
  endfunction

  // Register each stage's bits a cycle ahead, so the micro-rotations take them
  // from a flop. A stage whose element has no delay takes the live broadcast
  // instead, because that is not known a cycle early.
  logic        q_live;
  logic [1:0]  q_held;
  logic [7:0]  p_live, a_live;
  logic [15:0] p_held, a_held;
  always_ff @(posedge clk) begin
    q_live <= (dly_q == '0);
    q_held <= hq[ahead(dly_q)];
    for (int k = 0; k < 8; k++) begin
      p_live[k]        <= (dly_p[k] == '0);
      a_live[k]        <= (dly_a[k] == '0);
      p_held[2*k +: 2] <= hp[ahead(dly_p[k])][2*k +: 2];
      a_held[2*k +: 2] <= ha[ahead(dly_a[k])][2*k +: 2];
    end
  end

  // select live or held bits
  assign q_bits = q_live ? hq[0] : q_held;
  for (genvar k = 0; k < 8; k++) begin : g_stage
    assign p_bits[2*k +: 2] = p_live[k] ? hp[0][2*k +: 2] : p_held[2*k +: 2];
    assign a_bits[2*k +: 2] = a_live[k] ? ha[0][2*k +: 2] : a_held[2*k +: 2];
  end

endmodule
