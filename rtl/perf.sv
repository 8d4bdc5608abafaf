// Status flags and cycle counters

module perf (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        line_start,
  input  logic        line_end,
  input  logic        line_active,
  input  logic        frame_error,
  input  logic        train_block_first,
  input  logic        train_block_last,
  input  logic        framing_clear,

  output logic        stat_framing,
  output logic [31:0] line_cycles,
  output logic [31:0] train_cycles
);

  logic        clear_seen;
  logic        clear_rise;
  logic [31:0] line_count;
  logic [31:0] block_count;
  logic [31:0] block_longest;
  logic [31:0] block_candidate;
  logic        upper_greater;
  logic        upper_equal;
  logic        lower_greater;
  logic        block_greater;

  // find the rising edge of the clear level from the register clock
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_seen <= 1'b0;
    end else begin
      clear_seen <= framing_clear;
    end
  end

  assign clear_rise = framing_clear && !clear_seen;

  // keep the framing error, a new error wins over the clear
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stat_framing <= 1'b0;
    end else if (frame_error) begin
      stat_framing <= 1'b1;
    end else if (clear_rise) begin
      stat_framing <= 1'b0;
    end
  end

  // count the cycles of a line
  split_counter u_line_count (
    .clk    (clk),
    .rst_n  (rst_n),
    .restart(line_start),
    .enable (line_active),
    .count  (line_count)
  );

  // time each block from its first to its 48th snapshot
  split_counter u_block_count (
    .clk    (clk),
    .rst_n  (rst_n),
    .restart(train_block_first),
    .enable (1'b1),
    .count  (block_count)
  );

  // compare the halves apart to keep the carry chains short
  assign upper_greater = block_count[31:16] > block_longest[31:16];
  assign upper_equal = block_count[31:16] == block_longest[31:16];
  assign lower_greater = block_count[15:0] > block_longest[15:0];
  assign block_greater = upper_greater || (upper_equal && lower_greater);

  always_comb begin
    block_candidate = block_longest;
    if (train_block_last && block_greater) begin
      block_candidate = block_count;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_longest <= '0;
    end else if (line_start) begin
      block_longest <= '0;
    end else begin
      block_longest <= block_candidate;
    end
  end

  // publish both figures when the line ends
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_cycles <= '0;
      train_cycles <= '0;
    end else if (line_active && line_end) begin
      line_cycles <= line_count;
      train_cycles <= block_candidate;
    end
  end

endmodule
