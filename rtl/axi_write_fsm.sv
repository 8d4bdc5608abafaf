// AXI4-Lite write handshake

module axi_write_fsm (
  input  logic clk,
  input  logic rst_n,
  input  logic awvalid,
  output logic awready,
  input  logic wvalid,
  output logic wready,
  output logic bvalid,
  input  logic bready,
  output logic address_take,
  output logic data_take,
  output logic write
);

  typedef enum logic {
    COLLECT,
    RESPOND
  } state_t;

  state_t state;
  state_t state_next;
  logic   address_held;
  logic   data_held;
  logic   address_held_next;
  logic   data_held_next;

  assign address_take = awvalid && awready;
  assign data_take = wvalid && wready;

  // write once both address and data are held
  assign write = state == COLLECT && address_held && data_held;

  always_comb begin
    state_next = state;
    address_held_next = address_held || address_take;
    data_held_next = data_held || data_take;
    case (state)
      COLLECT: begin
        if (write) begin
          state_next = RESPOND;
          address_held_next = 1'b0;
          data_held_next = 1'b0;
        end
      end
      RESPOND: begin
        if (bready) begin
          state_next = COLLECT;
        end
      end
      default: begin
        state_next = COLLECT;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= COLLECT;
      address_held <= 1'b0;
      data_held <= 1'b0;
      awready <= 1'b0;
      wready <= 1'b0;
      bvalid <= 1'b0;
    end else begin
      state <= state_next;
      address_held <= address_held_next;
      data_held <= data_held_next;
      awready <= state_next == COLLECT && !address_held_next;
      wready <= state_next == COLLECT && !data_held_next;
      bvalid <= state_next == RESPOND;
    end
  end

endmodule
