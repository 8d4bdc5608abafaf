// R drain and bank read port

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

  // check the read pipeline length
  if (RB_LATENCY != 3) begin : g_chk
    $error("r_drain: read pipeline is 3 cycles, RB_LATENCY is %0d", RB_LATENCY);
  end

  // input registers
  logic [TILES:0]         in_valid;
  logic [TILES:0][7:0]    in_addr;
  logic [TILES:0][CW-1:0] in_data;
  always_ff @(posedge clk) begin
    if (!rst_n) in_valid <= '0;
    else        in_valid <= {dd_valid, dr_valid};
    in_addr <= {dd_addr, dr_addr};
    in_data <= {dd_data, dr_data};
  end

  // The schedule gives every word a cycle of its own, so an OR selects it.
  logic          write_valid;
  logic [7:0]    write_addr;
  logic [CW-1:0] write_data;
  always_comb begin
    write_valid = |in_valid;
    write_addr  = '0;
    write_data  = '0;
    for (int u = 0; u <= TILES; u++) begin
      write_addr = write_addr | ({8{in_valid[u]}} & in_addr[u]);
      write_data = write_data | ({CW{in_valid[u]}} & in_data[u]);
    end
  end

  // count the words of a block
  logic bank;
  drain_seq u_seq (
    .clk       (clk),
    .rst_n     (rst_n),
    .line_start(line_start),
    .write     (write_valid),
    .bank      (bank),
    .drain_done(drain_done),
    .drain_bank(drain_bank)
  );

  // Register the read, read the SRAM, register the data. rb_rd_data holds
  // until the next read.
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

  // A drain write wins over a read of the same bank. The bank wait keeps the
  // two apart, and an assertion below checks it.
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      sr_wen[b]  = write_valid && (bank == 1'(b));
      sr_ren[b]  = rd_q && (rd_bank_q == 1'(b)) && !sr_wen[b];
      sr_men[b]  = sr_wen[b] || sr_ren[b];
      sr_addr[b] = sr_wen[b] ? write_addr : rd_addr_q;
      sr_din[b]  = {12'b0, write_data};
      sr_bm[b]   = '1;
    end
  end

`ifndef SYNTHESIS
  // Check only once a reset has been seen. The reset synchronizer starts at
  // random in a gate-level run, so rst_n can be high before any reset has
  // cleared in_valid.
  /* verilator lint_off PROCASSINIT */
  logic reset_seen = 1'b0;
  always_ff @(posedge clk) reset_seen <= reset_seen | !rst_n;
  /* verilator lint_on PROCASSINIT */

  // check one word a cycle, no read clash
  always_ff @(posedge clk) begin
    if (reset_seen && rst_n) begin
      a_one_word: assert ($countones(in_valid) <= 1)
        else $error("r_drain: %0d drained words in one cycle", $countones(in_valid));
      a_no_clash: assert (!(write_valid && rd_q && rd_bank_q == bank))
        else $error("r_drain: solver read of bank %0d during its drain", bank);
    end
  end
`endif

endmodule
