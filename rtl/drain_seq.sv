// Drain sequencer of r_drain: counts the words of a block written into its
// R bank, then pulses drain_done with the bank and moves to the other bank.
// A line starts at bank 0.

module drain_seq
  import stap_sched_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic line_start,
  input  logic write,        // a drained word is written this cycle
  output logic bank,         // bank being written
  output logic drain_done,
  output logic drain_bank
);

  logic [6:0] cnt;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cnt        <= '0;
      bank       <= 1'b0;
      drain_done <= 1'b0;
      drain_bank <= 1'b0;
    end else begin
      drain_done <= 1'b0;
      if (line_start) begin
        cnt  <= '0;
        bank <= 1'b0;
      end else if (write) begin
        if (cnt == 7'(DRAIN_WORDS - 1)) begin
          cnt        <= '0;
          bank       <= ~bank;
          drain_done <= 1'b1;
          drain_bank <= bank;
        end else begin
          cnt <= cnt + 7'd1;
        end
      end
    end
  end

endmodule
