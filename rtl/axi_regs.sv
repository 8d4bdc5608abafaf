// AXI4-Lite registers

module axi_regs
  import stap_pkg::*;
(
  input  logic        axi_clk,
  input  logic        axi_rst_n,

  input  logic [7:0]  s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [7:0]  s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  output logic        reg_enable,
  output logic        reg_commit,
  output logic [17:0] reg_loading,
  output logic        reg_block_small,
  output logic [4:0]  reg_guard,
  output logic [5:0]  reg_out_shift,
  output logic [31:0] reg_steer [N],
  output logic        framing_clear,

  input  logic        copy_ack,
  input  logic        stat_busy,
  input  logic        stat_framing,
  input  logic        cfg_valid,
  input  logic [31:0] line_cycles,
  input  logic [31:0] train_cycles
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam logic [5:0] WORD_ID = 6'h00;
  localparam logic [5:0] WORD_CTRL = 6'h01;
  localparam logic [5:0] WORD_STATUS = 6'h02;
  localparam logic [5:0] WORD_LOADING = 6'h03;
  localparam logic [5:0] WORD_BLOCK = 6'h04;
  localparam logic [5:0] WORD_OUT_SHIFT = 6'h05;
  localparam logic [5:0] WORD_LINE_CYCLES = 6'h06;
  localparam logic [5:0] WORD_TRAIN_CYCLES = 6'h07;
  localparam logic [5:0] WORD_STEER = 6'h10;

  localparam logic [17:0] LOADING_RESET = 18'h00100;
  localparam logic [4:0] GUARD_RESET = 5'd8;
  localparam logic [4:0] GUARD_MAX = 5'd16;

  logic        address_take;
  logic        data_take;
  logic        write;
  logic        read_take;
  logic        read;

  logic [5:0]  write_word;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic [5:0]  read_word;

  logic [31:0] strobe_mask;
  logic        write_enable;
  logic        write_commit;
  logic        write_clear;
  logic [17:0] write_loading;
  logic        write_block_small;
  logic [4:0]  write_guard;
  logic [5:0]  write_out_shift;
  logic [31:0] write_steer;
  logic        steer_write;
  logic [3:0]  steer_index;
  logic        write_error;

  logic [31:0] read_value;
  logic        read_error;

  // handshakes
  axi_write_fsm u_write_fsm (
    .clk         (axi_clk),
    .rst_n       (axi_rst_n),
    .awvalid     (s_axi_awvalid),
    .awready     (s_axi_awready),
    .wvalid      (s_axi_wvalid),
    .wready      (s_axi_wready),
    .bvalid      (s_axi_bvalid),
    .bready      (s_axi_bready),
    .address_take(address_take),
    .data_take   (data_take),
    .write       (write)
  );

  axi_read_fsm u_read_fsm (
    .clk         (axi_clk),
    .rst_n       (axi_rst_n),
    .arvalid     (s_axi_arvalid),
    .arready     (s_axi_arready),
    .rvalid      (s_axi_rvalid),
    .rready      (s_axi_rready),
    .address_take(read_take),
    .read        (read)
  );

  // hold the request
  always_ff @(posedge axi_clk) begin
    if (address_take) begin
      write_word <= s_axi_awaddr[7:2];
    end
    if (data_take) begin
      write_data <= s_axi_wdata;
      write_strobe <= s_axi_wstrb;
    end
    if (read_take) begin
      read_word <= s_axi_araddr[7:2];
    end
  end

  // merge the write under its byte strobes
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      strobe_mask[8 * b +: 8] = {8{write_strobe[b]}};
    end
  end

  assign steer_write = write_word >= WORD_STEER && write_word < WORD_STEER + 6'(N);
  assign steer_index = 4'(write_word - WORD_STEER);

  assign write_enable = write_strobe[0] ? write_data[0] : reg_enable;
  assign write_commit = write_strobe[0] ? write_data[1] : reg_commit;
  assign write_clear = write_strobe[0] && write_data[1];
  assign write_loading = (reg_loading & ~strobe_mask[17:0]) | (write_data[17:0] & strobe_mask[17:0]);
  assign write_block_small = write_strobe[0] ? write_data[0] : reg_block_small;
  assign write_guard = write_strobe[1] ? write_data[12:8] : reg_guard;
  assign write_out_shift = write_strobe[0] ? write_data[5:0] : reg_out_shift;
  assign write_steer = (reg_steer[steer_index] & ~strobe_mask) | (write_data & strobe_mask);

  // refuse read-only, unmapped and locked writes
  always_comb begin
    case (write_word)
      WORD_CTRL: begin
        write_error = 1'b0;
      end
      WORD_STATUS: begin
        write_error = 1'b0;
      end
      WORD_LOADING: begin
        write_error = reg_commit;
      end
      WORD_BLOCK: begin
        write_error = reg_commit || write_guard > GUARD_MAX;
      end
      WORD_OUT_SHIFT: begin
        write_error = reg_commit;
      end
      default: begin
        write_error = !steer_write || reg_commit;
      end
    endcase
  end

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      s_axi_bresp <= OKAY;
    end else if (write) begin
      s_axi_bresp <= write_error ? SLVERR : OKAY;
    end
  end

  // control register, commit cleared while the copy is answered
  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      reg_enable <= 1'b0;
      reg_commit <= 1'b0;
    end else begin
      if (write && write_word == WORD_CTRL) begin
        reg_enable <= write_enable;
        reg_commit <= write_commit;
      end
      if (copy_ack) begin
        reg_commit <= 1'b0;
      end
    end
  end

  // configuration registers
  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      reg_loading <= LOADING_RESET;
      reg_block_small <= 1'b0;
      reg_guard <= GUARD_RESET;
      reg_out_shift <= '0;
    end else if (write && !write_error) begin
      if (write_word == WORD_LOADING) begin
        reg_loading <= write_loading;
      end
      if (write_word == WORD_BLOCK) begin
        reg_block_small <= write_block_small;
        reg_guard <= write_guard;
      end
      if (write_word == WORD_OUT_SHIFT) begin
        reg_out_shift <= write_out_shift;
      end
    end
  end

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      for (int k = 0; k < N; k++) begin
        reg_steer[k] <= '0;
      end
    end else if (write && !write_error && steer_write) begin
      reg_steer[steer_index] <= write_steer;
    end
  end

  // clear the framing error for one cycle
  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      framing_clear <= 1'b0;
    end else begin
      framing_clear <= write && write_word == WORD_STATUS && write_clear;
    end
  end

  // read multiplexer
  always_comb begin
    read_value = '0;
    read_error = 1'b0;
    case (read_word)
      WORD_ID: begin
        read_value = ID_VALUE;
      end
      WORD_CTRL: begin
        read_value = {30'b0, reg_commit, reg_enable};
      end
      WORD_STATUS: begin
        read_value = {29'b0, cfg_valid, stat_framing, stat_busy};
      end
      WORD_LOADING: begin
        read_value = {14'b0, reg_loading};
      end
      WORD_BLOCK: begin
        read_value = {19'b0, reg_guard, 7'b0, reg_block_small};
      end
      WORD_OUT_SHIFT: begin
        read_value = {26'b0, reg_out_shift};
      end
      WORD_LINE_CYCLES: begin
        read_value = line_cycles;
      end
      WORD_TRAIN_CYCLES: begin
        read_value = train_cycles;
      end
      default: begin
        if (read_word >= WORD_STEER && read_word < WORD_STEER + 6'(N)) begin
          read_value = reg_steer[4'(read_word - WORD_STEER)];
        end else begin
          read_error = 1'b1;
        end
      end
    endcase
  end

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      s_axi_rdata <= '0;
      s_axi_rresp <= OKAY;
    end else if (read) begin
      s_axi_rdata <= read_value;
      s_axi_rresp <= read_error ? SLVERR : OKAY;
    end
  end

endmodule
