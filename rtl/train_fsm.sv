// Training block sequencer

module train_fsm (
  input  logic clk,
  input  logic rst_n,
  input  logic line_start,
  input  logic line_active,
  input  logic step,         // decide a snapshot
  input  logic bank_free,    // the bank of the current block is free
  input  logic snap_last,    // the current snapshot is the 48th of its block
  input  logic block_last,   // the current block is the line's last
  output logic clear,        // clear the counters and banks at line start
  output logic launch         // a training snapshot at this step
);

  typedef enum logic [1:0] {IDLE, WAIT, RUN} state_t;
  state_t state, state_n;

  // WAIT holds a block's first snapshot until its bank is free. The end of a
  // line returns to IDLE at once, wherever the sequence is.
  always_comb begin
    state_n = state;
    clear   = 1'b0;
    launch   = 1'b0;
    if (line_start) begin
      state_n = WAIT;
      clear   = 1'b1;
    end else if (!line_active) begin
      state_n = IDLE;
    end else begin
      unique case (state)
        WAIT: if (step && bank_free) begin
          launch   = 1'b1;
          state_n = RUN;
        end
        RUN: if (step) begin
          launch = 1'b1;
          if (snap_last) state_n = block_last ? IDLE : WAIT;
        end
        default: ;
      endcase
    end
  end

  // state register
  always_ff @(posedge clk) begin
    if (!rst_n) state <= IDLE;
    else        state <= state_n;
  end

endmodule
