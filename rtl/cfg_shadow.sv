// Committed configuration copy

module cfg_shadow
  import stap_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        reg_commit,
  input  logic        reg_enable,
  input  logic [17:0] reg_loading,
  input  logic        reg_block_small,
  input  logic [4:0]  reg_guard,
  input  logic [5:0]  reg_out_shift,
  input  logic [31:0] reg_steer [N],
  output logic        copy_ack,
  output logic        copy_wait,

  input  logic        line_active,

  output logic        cfg_valid,
  output logic        cfg_enable,
  output logic [17:0] cfg_loading,
  output logic        cfg_block_small,
  output logic [4:0]  cfg_guard,
  output logic [5:0]  cfg_out_shift,
  output logic [31:0] cfg_steer [N]
);

  localparam logic [17:0] LOADING_MAX = 18'h0FFFF;

  logic copy;

  // copy while commit is set and not yet answered, with no line running
  // slot_ctrl holds a line start or drop while copy_wait is high, so a commit
  // set during a line is copied as that line ends, ahead of the next line.
  assign copy_wait = reg_commit && !copy_ack;
  assign copy = copy_wait && !line_active;

  // hold the answer until commit is seen low
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_ack <= 1'b0;
    end else if (copy) begin
      copy_ack <= 1'b1;
    end else if (!reg_commit) begin
      copy_ack <= 1'b0;
    end
  end

  // take the copy, clipping the loading
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_valid <= 1'b0;
      cfg_enable <= 1'b0;
      cfg_loading <= '0;
      cfg_block_small <= 1'b0;
      cfg_guard <= '0;
      cfg_out_shift <= '0;
    end else if (copy) begin
      cfg_valid <= 1'b1;
      cfg_enable <= reg_enable;
      cfg_loading <= (reg_loading > LOADING_MAX) ? LOADING_MAX : reg_loading;
      cfg_block_small <= reg_block_small;
      cfg_guard <= reg_guard;
      cfg_out_shift <= reg_out_shift;
    end
  end

  // steering elements are data only and go without reset
  always_ff @(posedge clk) begin
    if (copy) begin
      for (int k = 0; k < N; k++) begin
        cfg_steer[k] <= reg_steer[k];
      end
    end
  end

endmodule
