// Reciprocal unit testbench

`timescale 1ns / 1ps

module tb_recip;
  import stap_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4.34 clk = ~clk;

  logic                    start;
  logic [W-1:0]            r;
  logic                    done;
  logic [W-2:0]            q;
  logic signed [EXP_W-1:0] er;
  string                   vector_dir;
  int                      log_file;
  int                      latency;

  recip u_recip (.*);

  // every diagonal value of the rotation format
  initial begin
    if (!$value$plusargs("dir=%s", vector_dir)) vector_dir = ".";
    log_file = $fopen({vector_dir, "/recip.txt"}, "w");
    start = 1'b0;
    r = '0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    for (int value = 0; value < (1 << (W - 1)); value++) begin
      @(negedge clk);
      start = 1'b1;
      r = W'(value);
      @(negedge clk);
      start = 1'b0;
      r = 'x;
      latency = 1;
      while (!done) begin
        @(negedge clk);
        latency++;
      end
      $fwrite(log_file, "%0d %0d %0d %0d\n", value, q, er, latency);
    end
    $fclose(log_file);
    $finish;
  end

endmodule
