// Solver sequence

module solve_ctrl
  import stap_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       line_start,
  input  logic       line_active,
  input  logic       cfg_block_small,
  input  logic       drain_done,
  input  logic       drain_bank,
  input  logic       filter_done,
  input  logic [3:0] recip_count,

  output logic       bank_release,
  output logic       bank_release_id,
  output logic       diag_start,
  output logic       weights_ready,

  output logic       dp_start,
  output logic       dp_fwd,
  output logic [3:0] dp_k,
  output logic [3:0] dp_idx,
  output logic       dp_init,
  output logic       dp_term,
  output logic       dp_last,
  output logic       dp_n1,
  output logic       dp_n2,
  output logic       dp_n1p,
  output logic       dp_n2p,
  output logic       dp_to_back,
  output logic       dp_scale,
  output logic       term_rd_req,
  output logic [7:0] term_rd_addr,
  output logic       bank
);

  // Fixed offsets within a step of T terms, counted from the cycle that loads the
  // first operation. The multiply-accumulate unit shows a sum MAC_SEEN cycles
  // after the load of its last operation, so the accumulator is seen at T + 8,
  // the normalizing product at T + 17, and the next step starts at T + 19.
  // MAC_SEEN must follow the pipeline depth of cmac.
  localparam int MAC_SEEN = 8;
  localparam int AT_N1 = MAC_SEEN;
  localparam int AT_N2 = AT_N1 + 1;
  localparam int AT_N1P = AT_N2 + MAC_SEEN;
  localparam int AT_N2P = AT_N1P + 1;
  localparam int AT_NEXT_READ = AT_N2P - 2;
  localparam int READ_AHEAD = 3;

  typedef enum logic [1:0] {
    IDLE,
    STEP,
    SCALE
  } state_t;

  state_t     state;
  logic       fwd;
  logic [3:0] k;
  logic [4:0] c;
  logic [3:0] index;

  // block bookkeeping
  logic [1:0] pending;
  logic [4:0] prep_count;
  logic [4:0] solve_count;
  logic       filter_free;
  logic [4:0] blocks;
  logic       prep_go;
  logic       solve_go;

  assign blocks = cfg_block_small ? 5'd16 : 5'd8;
  assign prep_go = line_active && (prep_count < blocks) && (prep_count == solve_count)
                 && pending[prep_count[0]];
  assign solve_go = (state == IDLE) && (prep_count == solve_count + 5'd1) && filter_free;

  // The exponent registers are seeded in the cycle before the first step.
  assign dp_start = solve_go;

  // step geometry
  logic [4:0] terms;
  logic       has_next;
  logic       next_fwd;
  logic [3:0] next_k;
  logic [4:0] next_terms;
  logic       ready;
  logic       step_end;

  always_comb begin
    terms = fwd ? 5'(k) : 5'(4'd11 - k);
    has_next = fwd || (k != 4'd0);
    next_fwd = fwd && (k != 4'd11);
    if (fwd) begin
      next_k = (k == 4'd11) ? k : k + 4'd1;
    end else begin
      next_k = k - 4'd1;
    end
    next_terms = next_fwd ? 5'(next_k) : 5'(4'd11 - next_k);
    ready = recip_count > k;
    step_end = (state == STEP) && (c == terms + 5'(AT_N2P));
  end

  // step events
  always_comb begin
    dp_fwd = fwd;
    dp_k = k;
    dp_init = (state == STEP) && (c == 5'd0);
    dp_term = (state == STEP) && (c >= 5'd1) && (c <= terms);
    dp_last = (c == terms);
    dp_n1 = (state == STEP) && (c == terms + 5'(AT_N1));
    dp_n2 = (state == STEP) && (c == terms + 5'(AT_N2)) && ready;
    dp_n1p = (state == STEP) && (c == terms + 5'(AT_N1P));
    dp_n2p = step_end;
    dp_to_back = step_end && fwd && (k == 4'd11);
    dp_scale = (state == SCALE);
    dp_idx = index;
  end

  // Read each term three cycles ahead of its load. The first three terms of a
  // step are read in the last cycles of the step before. read_term is a bit wider
  // than c, so that it does not wrap to a term at the end of a long step.
  logic [5:0] read_term;
  logic [4:0] next_read_term;
  logic       read_now;
  logic       read_next;

  always_comb begin
    read_term = 6'(c) + 6'(READ_AHEAD);
    next_read_term = c - terms - 5'(AT_NEXT_READ);
    read_now = (state == STEP) && (read_term < 6'(terms));
    read_next = (state == STEP) && has_next && (c >= terms + 5'(AT_NEXT_READ))
              && (next_read_term < next_terms);
    term_rd_req = read_now || read_next;
    if (read_now) begin
      term_rd_addr = fwd ? {read_term[3:0], k} : {k, k + 4'd1 + read_term[3:0]};
    end else begin
      term_rd_addr = next_fwd ? {next_read_term[3:0], next_k}
                              : {next_k, next_k + 4'd1 + next_read_term[3:0]};
    end
  end

  // Sequence the steps. The store index is kept in a register one step ahead, to
  // keep the decode of c out of the solver's operand select: it is c - 1 forward,
  // k + c backward, and the element being aligned in SCALE.
  logic advance;

  assign advance = !((c == terms + 5'(AT_N2)) && !ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      fwd <= 1'b1;
      k <= '0;
      c <= '0;
      index <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (solve_go) begin
            state <= STEP;
            fwd <= 1'b1;
            k <= '0;
            c <= '0;
            index <= 4'hF;
          end
        end
        STEP: begin
          if (step_end) begin
            c <= '0;
            if (has_next) begin
              fwd <= next_fwd;
              k <= next_k;
              index <= next_fwd ? 4'hF : next_k;
            end else begin
              state <= SCALE;
              index <= '0;
            end
          end else if (advance) begin
            c <= c + 5'd1;
            index <= index + 4'd1;
          end
        end
        SCALE: begin
          index <= index + 4'd1;
          if (index == 4'(N - 1)) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // blocks of the line
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
      prep_count <= '0;
      solve_count <= '0;
      filter_free <= 1'b0;
      bank <= 1'b0;
      diag_start <= 1'b0;
      weights_ready <= 1'b0;
      bank_release <= 1'b0;
      bank_release_id <= 1'b0;
    end else begin
      diag_start <= prep_go && !line_start;
      weights_ready <= (state == SCALE) && (index == 4'(N - 1));
      bank_release <= (state == STEP) && !fwd && (k == 4'd0) && (c == terms + 5'd1);
      bank_release_id <= bank;

      if (line_start) begin
        pending <= '0;
        prep_count <= '0;
        solve_count <= '0;
        filter_free <= 1'b1;
      end else begin
        if (drain_done) begin
          pending[drain_bank] <= 1'b1;
        end
        if (prep_go) begin
          pending[prep_count[0]] <= 1'b0;
          prep_count <= prep_count + 5'd1;
          bank <= prep_count[0];
        end
        if (solve_go) begin
          filter_free <= 1'b0;
        end else if (filter_done) begin
          filter_free <= 1'b1;
        end
        if ((state == SCALE) && (index == 4'(N - 1))) begin
          solve_count <= solve_count + 5'd1;
        end
      end
    end
  end

endmodule
