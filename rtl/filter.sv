// Filter datapath

module filter
  import stap_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    line_start,
  input  logic [5:0]              cfg_out_shift,
  input  logic                    weights_ready,
  input  logic [N*CW-1:0]         wf_data,
  input  logic signed [EXP_W-1:0] w_exp,

  input  logic [N*32-1:0]         fx_data,
  input  logic                    fx_valid,

  input  logic                    reserve,
  input  logic                    iss_valid,
  input  logic [3:0]              iss_idx,
  input  logic                    iss_first,
  input  logic                    iss_last,
  output logic                    credit_ok,

  output logic                    fl_valid,
  output logic [CW-1:0]           fl_a,
  output logic [CW-1:0]           fl_b,
  output logic                    fl_conj,
  output logic [5:0]              fl_shift,
  output logic                    fl_load,
  output logic                    fl_sub,
  output logic                    fl_last,
  input  logic signed [ACC_W-1:0] acc_i,
  input  logic signed [ACC_W-1:0] acc_q,
  input  logic                    fl_done,

  output logic                    y_valid,
  input  logic                    y_ready,
  output logic [31:0]             y_data,
  output logic                    y_last
);

  localparam int DEPTH = 4;
  localparam int V_W = ACC_W + 16;
  localparam int S_W = 10;

  // samples of one cell
  logic [31:0] samples [N];

  always_ff @(posedge clk) begin
    if (fx_valid) begin
      for (int k = 0; k < N; k++) begin
        samples[k] <= fx_data[32*k +: 32];
      end
    end
  end

  // conj(wf) x, one element a cycle
  logic [31:0] sample;

  assign sample = samples[iss_idx];

  always_ff @(posedge clk) begin
    fl_a <= wf_data[CW*iss_idx +: CW];
    fl_b <= {W'($signed(sample[31:16])), W'($signed(sample[15:0]))};
    fl_load <= iss_first;
    fl_last <= iss_last;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fl_valid <= 1'b0;
    end else begin
      fl_valid <= iss_valid;
    end
  end

  assign fl_conj = 1'b1;
  assign fl_shift = '0;
  assign fl_sub = 1'b0;

  // output scaling of the block, sh = OUT_SHIFT - Ew
  logic signed [S_W-1:0] scale;
  logic                  round;
  logic [5:0]            right_amount;
  logic [4:0]            left_amount;

  assign scale = S_W'($signed(cfg_out_shift)) - S_W'(w_exp);

  always_ff @(posedge clk) begin
    if (weights_ready) begin
      round <= scale > S_W'(0);
      right_amount <= (scale > S_W'(48)) ? 6'd47 : 6'(scale - S_W'(1));
      left_amount <= (scale < -S_W'(16)) ? 5'd16 : 5'(-scale);
    end
  end

  // shift, then round half up and saturate
  logic signed [V_W-1:0] shifted_i;
  logic signed [V_W-1:0] shifted_q;
  logic                  shifted_round;
  logic                  shifted_valid;

  always_ff @(posedge clk) begin
    if (fl_done) begin
      shifted_round <= round;
      if (round) begin
        shifted_i <= V_W'(acc_i >>> right_amount);
        shifted_q <= V_W'(acc_q >>> right_amount);
      end else begin
        shifted_i <= V_W'(acc_i) <<< left_amount;
        shifted_q <= V_W'(acc_q) <<< left_amount;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shifted_valid <= 1'b0;
    end else begin
      shifted_valid <= fl_done;
    end
  end

  // Rounding halves v + 1, so the limits are compared on v itself and only the
  // 16 bits above the lowest pass the increment.
  function automatic logic [15:0] limit(logic signed [V_W-1:0] v, logic halve);
    if (halve) begin
      if (v >= V_W'(65535)) begin
        return 16'h7FFF;
      end else if (v <= -V_W'(65538)) begin
        return 16'h8000;
      end
      return v[16:1] + 16'(v[0]);
    end
    if (v > V_W'(32767)) begin
      return 16'h7FFF;
    end else if (v < -V_W'(32768)) begin
      return 16'h8000;
    end
    return v[15:0];
  endfunction

  // output queue with a credit per requested cell
  logic [32:0]            queue [DEPTH];
  logic [1:0]             write_ptr;
  logic [1:0]             read_ptr;
  logic [2:0]             count;
  logic [2:0]             credits;
  logic [CELL_BITS-1:0]   out_cell;
  logic                   pop;

  assign pop = y_valid && y_ready;
  assign credit_ok = (credits < 3'(DEPTH));

  always_ff @(posedge clk) begin
    if (shifted_valid) begin
      queue[write_ptr] <= {&out_cell, limit(shifted_i, shifted_round), limit(shifted_q, shifted_round)};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
      credits <= '0;
      out_cell <= '0;
    end else begin
      if (shifted_valid) begin
        write_ptr <= write_ptr + 2'd1;
        out_cell <= out_cell + 1'b1;
      end
      if (line_start) begin
        out_cell <= '0;
      end
      if (pop) begin
        read_ptr <= read_ptr + 2'd1;
      end
      count <= count + 3'(shifted_valid) - 3'(pop);
      credits <= credits + 3'(reserve) - 3'(pop);
    end
  end

  assign y_valid = (count != 3'd0);
  assign y_data = queue[read_ptr][31:0];
  assign y_last = queue[read_ptr][32];

endmodule
