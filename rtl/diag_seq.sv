// Diagonal reciprocal sequence

module diag_seq
  import stap_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       diag_start,
  input  logic       diag_grant,
  input  logic       recip_done,
  output logic       diag_rd_req,
  output logic [3:0] diag_k,
  output logic [3:0] recip_count
);

  typedef enum logic [1:0] {
    IDLE,
    READ,
    WAIT
  } state_t;

  state_t state;

  assign diag_rd_req = (state == READ);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      diag_k <= '0;
      recip_count <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (diag_start) begin
            state <= READ;
            diag_k <= '0;
            recip_count <= '0;
          end
        end
        READ: begin
          if (diag_grant) begin
            state <= WAIT;
          end
        end
        WAIT: begin
          if (recip_done) begin
            recip_count <= recip_count + 4'd1;
            if (diag_k == 4'(N - 1)) begin
              state <= IDLE;
            end else begin
              diag_k <= diag_k + 4'd1;
              state <= READ;
            end
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
