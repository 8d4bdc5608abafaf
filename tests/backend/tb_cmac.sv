// Multiply-accumulate unit testbench

`timescale 1ns / 1ps

module tb_cmac;
  import stap_pkg::*;

  localparam int OPS = 4096;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4.34 clk = ~clk;

  logic [95:0] ops [OPS];
  string       vector_dir;
  int          log_file;
  int          index;

  logic                    sv_valid;
  logic [CW-1:0]           sv_a;
  logic [CW-1:0]           sv_b;
  logic                    sv_conj;
  logic [5:0]              sv_shift;
  logic                    sv_load;
  logic                    sv_sub;
  logic                    sv_last;
  logic                    fl_valid;
  logic [CW-1:0]           fl_a;
  logic [CW-1:0]           fl_b;
  logic                    fl_conj;
  logic [5:0]              fl_shift;
  logic                    fl_load;
  logic                    fl_sub;
  logic                    fl_last;
  logic signed [ACC_W-1:0] acc_i;
  logic signed [ACC_W-1:0] acc_q;
  logic                    sv_done;
  logic                    fl_done;

  cmac u_cmac (.*);

  // one operation a cycle: {gap, owner, conj, load, sub, last, shift, a, b}
  logic [95:0] op;

  always_comb begin
    op = (index < OPS && rst_n) ? ops[index] : '0;
    sv_valid = op[95] && op[94];
    fl_valid = op[95] && !op[94];
    sv_conj = op[93];
    fl_conj = op[93];
    sv_load = op[92];
    fl_load = op[92];
    sv_sub = op[91];
    fl_sub = op[91];
    sv_last = op[90];
    fl_last = op[90];
    sv_shift = op[77:72];
    fl_shift = op[77:72];
    sv_a = op[71:36];
    fl_a = op[71:36];
    sv_b = op[35:0];
    fl_b = op[35:0];
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      index <= index + 1;
    end
    if (sv_done || fl_done) begin
      $fwrite(log_file, "%0d %012h %012h\n", sv_done, acc_i, acc_q);
    end
  end

  initial begin
    if (!$value$plusargs("dir=%s", vector_dir)) vector_dir = ".";
    $readmemh({vector_dir, "/ops.hex"}, ops);
    log_file = $fopen({vector_dir, "/acc.txt"}, "w");
    index = 0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (OPS + 10) @(negedge clk);
    $fclose(log_file);
    $finish;
  end

endmodule
