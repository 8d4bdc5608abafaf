// Echo SRAM ports and snapshot reads

module feeder
  import stap_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  input  logic [1:0]        line_slot [TAPS],

  input  logic              echo_wr,
  input  logic [2:0]        echo_wr_sram,
  input  logic [8:0]        echo_wr_cell,
  input  logic              echo_wr_upper,
  input  logic [31:0]       echo_wr_data,

  input  logic              train_req,
  input  logic [8:0]        train_cell,
  output logic [N*36-1:0]   train_x,

  input  logic              fx_req,
  input  logic [8:0]        fx_cell,
  output logic              fx_ack,
  output logic [N*32-1:0]   fx_data,
  output logic              fx_valid,

  output logic              sram_men [ECHO_SRAMS],
  output logic              sram_wen [ECHO_SRAMS],
  output logic              sram_ren [ECHO_SRAMS],
  output logic [8:0]        sram_addr [ECHO_SRAMS],
  output logic [63:0]       sram_din [ECHO_SRAMS],
  output logic [63:0]       sram_bm [ECHO_SRAMS],
  input  logic [63:0]       sram_dout [ECHO_SRAMS]
);

  logic             read_go;
  logic [8:0]       read_cell;
  logic [SLOTS-1:0] read_slots;
  logic [2:0]       train_stage;
  logic [2:0]       fx_stage;
  logic [63:0]      capture [ECHO_SRAMS];
  logic [31:0]      sample [N];

  // let a training read win the port, the filter read waits a cycle
  assign fx_ack = fx_req && !train_req;
  assign read_go = train_req || fx_req;
  assign read_cell = train_req ? train_cell : fx_cell;

  always_comb begin
    read_slots = '0;
    for (int t = 0; t < TAPS; t++) begin
      read_slots[line_slot[t]] = 1'b1;
    end
  end

  // drive every SRAM from its own registers
  // The filling slot is never a slot of a line, so a write and a read
  // never meet on one SRAM. Should they, the read is kept.
  for (genvar s = 0; s < ECHO_SRAMS; s++) begin : g_port
    logic        write_here;
    logic        read_here;
    logic [31:0] write_data;
    logic        mask_upper;

    assign write_here = echo_wr && echo_wr_sram == 3'(s);
    assign read_here = read_go && read_slots[s / 2];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        sram_men[s] <= 1'b0;
        sram_wen[s] <= 1'b0;
        sram_ren[s] <= 1'b0;
      end else begin
        sram_men[s] <= read_here || write_here;
        sram_wen[s] <= write_here && !read_here;
        sram_ren[s] <= read_here;
      end
    end

    always_ff @(posedge clk) begin
      if (read_here) begin
        sram_addr[s] <= read_cell;
      end else if (write_here) begin
        sram_addr[s] <= echo_wr_cell;
      end
    end

    always_ff @(posedge clk) begin
      if (write_here) begin
        write_data <= echo_wr_data;
        mask_upper <= echo_wr_upper;
      end
    end

    assign sram_din[s] = {write_data, write_data};
    assign sram_bm[s] = {{32{mask_upper}}, {32{!mask_upper}}};

    // capture read data with no logic ahead of the register
    always_ff @(posedge clk) begin
      capture[s] <= sram_dout[s];
    end
  end

  // track each read to its captured data
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      train_stage <= '0;
      fx_stage <= '0;
    end else begin
      train_stage <= {train_stage[1:0], train_req};
      fx_stage <= {fx_stage[1:0], fx_ack};
    end
  end

  // pick element 4t + c from its slot's SRAM
  always_comb begin
    for (int t = 0; t < TAPS; t++) begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (c % 2 == 0) begin
          sample[CHANNELS * t + c] = capture[{line_slot[t], 1'(c / 2)}][63:32];
        end else begin
          sample[CHANNELS * t + c] = capture[{line_slot[t], 1'(c / 2)}][31:0];
        end
      end
    end
  end

  // return filter samples as stored
  always_comb begin
    for (int k = 0; k < N; k++) begin
      fx_data[32 * k +: 32] = sample[k];
    end
  end

  assign fx_valid = fx_stage[2];

  // convert and conjugate training samples
  always_ff @(posedge clk) begin
    if (train_stage[2]) begin
      for (int k = 0; k < N; k++) begin
        train_x[36 * k + 18 +: 18] <= 18'($signed(sample[k][31:16]) >>> 3);
        train_x[36 * k +: 18] <= -18'($signed(sample[k][15:0]) >>> 3);
      end
    end
  end

endmodule
