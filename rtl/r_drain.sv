// R drain and R bank read port.
//
// The four tiles' dr_ and the boundary's dd_ land in input registers; the
// schedule gives each word a cycle of its own, and the word is written into
// R bank b mod 2 in the next cycle as {12'b0, data}.  drain_done pulses with
// drain_bank in the cycle after the last word of a block is written.  The
// solver's read rb_rd_en / rb_rd_bank / rb_rd_addr is registered, read from
// the SRAM and registered again: rb_rd_data is valid exactly RB_LATENCY = 3
// cycles after rb_rd_en, and holds until the next read.

module r_drain
  import stap_pkg::*;
  import stap_sched_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     line_start,
  // drained words
  input  logic [TILES-1:0]         dr_valid,
  input  logic [TILES-1:0][7:0]    dr_addr,
  input  logic [TILES-1:0][CW-1:0] dr_data,
  input  logic                     dd_valid,
  input  logic [7:0]               dd_addr,
  input  logic [CW-1:0]            dd_data,
  // to solve_ctrl
  output logic                     drain_done,
  output logic                     drain_bank,
  // solver read port
  input  logic                     rb_rd_en,
  input  logic                     rb_rd_bank,
  input  logic [7:0]               rb_rd_addr,
  output logic [ACC_W-1:0]         rb_rd_data,
  // the two sram_256x48 wrappers
  output logic [1:0]               sr_men,
  output logic [1:0]               sr_wen,
  output logic [1:0]               sr_ren,
  output logic [1:0][7:0]          sr_addr,
  output logic [1:0][47:0]         sr_din,
  output logic [1:0][47:0]         sr_bm,
  input  logic [1:0][47:0]         sr_dout
);

  if (RB_LATENCY != 3) begin : g_chk
    $error("r_drain: read pipeline is 3 cycles, RB_LATENCY is %0d", RB_LATENCY);
  end

  // input registers
  logic [TILES:0]        in_v;
  logic [TILES:0][7:0]   in_a;
  logic [TILES:0][CW-1:0] in_d;
  always_ff @(posedge clk) begin
    if (!rst_n) in_v <= '0;
    else        in_v <= {dd_valid, dr_valid};
    in_a <= {dd_addr, dr_addr};
    in_d <= {dd_data, dr_data};
  end

  logic            wv;
  logic [7:0]      wa;
  logic [CW-1:0]   wd;
  always_comb begin
    wv = |in_v;
    wa = '0;
    wd = '0;
    for (int u = 0; u <= TILES; u++) begin
      wa = wa | ({8{in_v[u]}} & in_a[u]);
      wd = wd | ({CW{in_v[u]}} & in_d[u]);
    end
  end

  logic bank;
  drain_seq u_seq (
    .clk       (clk),
    .rst_n     (rst_n),
    .line_start(line_start),
    .write     (wv),
    .bank      (bank),
    .drain_done(drain_done),
    .drain_bank(drain_bank)
  );

  // read pipeline
  logic       rd_q, rd_bank_q, rd_q2, rd_bank_q2;
  logic [7:0] rd_addr_q;
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_q  <= 1'b0;
      rd_q2 <= 1'b0;
    end else begin
      rd_q  <= rb_rd_en;
      rd_q2 <= rd_q;
    end
    rd_bank_q  <= rb_rd_bank;
    rd_addr_q  <= rb_rd_addr;
    rd_bank_q2 <= rd_bank_q;
    if (rd_q2) rb_rd_data <= sr_dout[rd_bank_q2];
  end

  // SRAM ports: a drain write wins over a read of the same bank (the bank
  // wait keeps them apart)
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      sr_wen[b]  = wv && (bank == 1'(b));
      sr_ren[b]  = rd_q && (rd_bank_q == 1'(b)) && !sr_wen[b];
      sr_men[b]  = sr_wen[b] || sr_ren[b];
      sr_addr[b] = sr_wen[b] ? wa : rd_addr_q;
      sr_din[b]  = {12'b0, wd};
      sr_bm[b]   = '1;
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      a_one_word: assert ($countones(in_v) <= 1)
        else $error("r_drain: %0d drained words in one cycle", $countones(in_v));
      a_no_clash: assert (!(wv && rd_q && rd_bank_q == bank))
        else $error("r_drain: solver read of bank %0d during its drain", bank);
    end
  end
`endif

endmodule
