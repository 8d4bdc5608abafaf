// R drain sequencer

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

  logic [6:0] count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count      <= '0;
      bank       <= 1'b0;
      drain_done <= 1'b0;
      drain_bank <= 1'b0;
    end else begin
      drain_done <= 1'b0;

      // start at bank 0, switch after each block
      if (line_start) begin
        count <= '0;
        bank  <= 1'b0;
      end else if (write) begin
        if (count == 7'(DRAIN_WORDS - 1)) begin
          count      <= '0;
          bank       <= ~bank;
          drain_done <= 1'b1;
          drain_bank <= bank;
        end else begin
          count <= count + 7'd1;
        end
      end
    end
  end

endmodule
