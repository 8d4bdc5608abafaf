// Filter sequence

module filter_ctrl
  import stap_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 line_start,
  input  logic                 cfg_block_small,
  input  logic                 weights_ready,
  input  logic                 credit_ok,

  output logic                 fx_req,
  output logic [CELL_BITS-1:0] fx_cell,
  input  logic                 fx_ack,
  input  logic                 fx_valid,

  output logic                 reserve,
  output logic                 iss_valid,
  output logic [3:0]           iss_idx,
  output logic                 iss_first,
  output logic                 iss_last,
  output logic                 filter_done
);

  // Ask for the next cell when at most five operations of the buffered one are
  // left, so that its samples land as the last one issues.
  localparam int REQUEST_AT = FX_LATENCY + 2;

  typedef enum logic {
    WAIT_WEIGHTS,
    RUN
  } state_t;

  state_t     state;
  logic       inflight;
  logic       inflight_last;
  logic       buffer_last;
  logic [3:0] left;
  logic       cell_last;
  logic       ask;

  assign reserve = fx_req & fx_ack;
  assign cell_last = cfg_block_small ? (fx_cell[4:0] == 5'h1F) : (fx_cell[5:0] == 6'h3F);
  assign ask = (state == RUN) && !fx_req && !inflight && (left <= 4'(REQUEST_AT)) && credit_ok;

  // cells of the block
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= WAIT_WEIGHTS;
      fx_req <= 1'b0;
      fx_cell <= '0;
      inflight <= 1'b0;
      inflight_last <= 1'b0;
    end else begin
      if (line_start) begin
        state <= WAIT_WEIGHTS;
        fx_cell <= '0;
      end else begin
        case (state)
          WAIT_WEIGHTS: begin
            if (weights_ready) begin
              state <= RUN;
            end
          end
          RUN: begin
            if (reserve && cell_last) begin
              state <= WAIT_WEIGHTS;
            end
          end
          default: begin
            state <= WAIT_WEIGHTS;
          end
        endcase
      end

      if (reserve) begin
        fx_req <= 1'b0;
        fx_cell <= fx_cell + 1'b1;
        inflight <= 1'b1;
        inflight_last <= cell_last;
      end else if (ask) begin
        fx_req <= 1'b1;
      end
      if (fx_valid) begin
        inflight <= 1'b0;
      end
    end
  end

  // send the buffered samples one a cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      left <= '0;
      buffer_last <= 1'b0;
      filter_done <= 1'b0;
    end else begin
      filter_done <= iss_last && buffer_last;
      if (fx_valid) begin
        left <= 4'(N);
        buffer_last <= inflight_last;
      end else if (left != 4'd0) begin
        left <= left - 4'd1;
      end
    end
  end

  assign iss_valid = (left != 4'd0);
  assign iss_idx = 4'(N) - left;
  assign iss_first = (left == 4'(N));
  assign iss_last = (left == 4'd1);

endmodule
