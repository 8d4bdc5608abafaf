// Tile register file

module regfile_3r2w #(
  parameter int          ENTRIES = 32,
  parameter int          WIDTH   = 36,
  parameter logic [31:0] W0_MASK = '1,
  parameter logic [31:0] W1_MASK = '1,
  parameter logic [31:0] R0_MASK = '1,
  parameter logic [31:0] R1_MASK = '1,
  parameter logic [31:0] R2_MASK = '1
) (
  input  logic             clk,
  input  logic             test_mode,
  // write ports
  input  logic             we0,
  input  logic [4:0]       wa0,
  input  logic [WIDTH-1:0] wd0,
  input  logic             we1,
  input  logic [4:0]       wa1,
  input  logic [WIDTH-1:0] wd1,
  // read ports
  input  logic [4:0]       ra0,
  output logic [WIDTH-1:0] rd0,
  input  logic [4:0]       ra1,
  output logic [WIDTH-1:0] rd1,
  input  logic [4:0]       ra2,
  output logic [WIDTH-1:0] rd2
);

  // The masks come from the schedule. An entry that no write port reaches is
  // not built and reads as zero.
  logic [ENTRIES-1:0][WIDTH-1:0] mem;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    if (W0_MASK[e] || W1_MASK[e]) begin : g_store
      logic hit0, hit1, gclk;
      assign hit0 = W0_MASK[e] && we0 && (wa0 == 5'(e));
      assign hit1 = W1_MASK[e] && we1 && (wa1 == 5'(e));

      // gate the entry's clock
      clk_gate u_cg (
        .clk        (clk),
        .enable     (hit0 | hit1),
        .test_enable(test_mode),
        .gclk       (gclk)
      );

      // Port 1 wins when both write ports address the entry.
      logic [WIDTH-1:0] q;
      if (W0_MASK[e] && W1_MASK[e]) begin : g_two
        always_ff @(posedge gclk) q <= hit1 ? wd1 : wd0;
      end else if (W1_MASK[e]) begin : g_w1
        always_ff @(posedge gclk) q <= wd1;
      end else begin : g_w0
        always_ff @(posedge gclk) q <= wd0;
      end
      assign mem[e] = q;
    end else begin : g_none
      assign mem[e] = '0;
    end
  end

  // read multiplexers over reachable entries
  function automatic logic [WIDTH-1:0] read_select(input logic [ENTRIES-1:0][WIDTH-1:0] m,
                                                  input logic [4:0] a,
                                                  input logic [31:0] mask);
    logic [WIDTH-1:0] v;
    v = '0;
    for (int e = 0; e < ENTRIES; e++)
      if (mask[e]) v = v | ({WIDTH{a == 5'(e)}} & m[e]);
    return v;
  endfunction

  assign rd0 = read_select(mem, ra0, R0_MASK);
  assign rd1 = read_select(mem, ra1, R1_MASK);
  assign rd2 = read_select(mem, ra2, R2_MASK);

endmodule
