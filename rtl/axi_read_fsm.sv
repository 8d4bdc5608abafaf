// AXI4-Lite read handshake

module axi_read_fsm (
  input  logic clk,
  input  logic rst_n,
  input  logic arvalid,
  output logic arready,
  output logic rvalid,
  input  logic rready,
  output logic address_take,
  output logic read
);

  typedef enum logic [1:0] {
    ACCEPT,
    FETCH,
    RESPOND
  } state_t;

  state_t state;
  state_t state_next;

  assign address_take = arvalid && arready;
  assign read = state == FETCH;

  always_comb begin
    state_next = state;
    case (state)
      ACCEPT: begin
        if (address_take) begin
          state_next = FETCH;
        end
      end
      FETCH: begin
        state_next = RESPOND;
      end
      RESPOND: begin
        if (rready) begin
          state_next = ACCEPT;
        end
      end
      default: begin
        state_next = ACCEPT;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= ACCEPT;
      arready <= 1'b0;
      rvalid <= 1'b0;
    end else begin
      state <= state_next;
      arready <= state_next == ACCEPT;
      rvalid <= state_next == RESPOND;
    end
  end

endmodule
