// Four-state testbench of the top

`timescale 1ns/1ps

module xprop_tb;

  // clocks and reset lengths
  localparam realtime CLK_HALF = 4.34ns;
  localparam realtime AXI_HALF = 8.68ns;
  localparam int RESET_CYCLES = 4;

  // run lengths in clk cycles
  localparam int IDLE_CYCLES = 200;
  localparam int TAIL_CYCLES = 100;
  localparam int ECHO_SAMPLES = 24;
  localparam int WAIT_LIMIT = 64;
  localparam int RUN_LIMIT = 2000;
  localparam int LINE_LIMIT = 30000;
  localparam int PULSE_SAMPLES = 2048;
  localparam int TAPS = 3;

  // register map
  localparam logic [7:0] A_ID = 8'h00;
  localparam logic [7:0] A_CTRL = 8'h04;
  localparam logic [7:0] A_STATUS = 8'h08;
  localparam logic [7:0] A_LOADING = 8'h0C;
  localparam logic [7:0] A_BLOCK = 8'h10;
  localparam logic [7:0] A_LINE_CYCLES = 8'h18;
  localparam logic [7:0] A_STEER = 8'h40;
  localparam logic [7:0] A_UNMAPPED = 8'h30;

  localparam logic [31:0] ID_VALUE = 32'h5354_0103;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // ports
  // Data, address, strobe and last inputs are X while their valid is low,
  // so that a control which takes them unqualified turns unknown.
  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  logic s_echo_valid = 1'b0;
  logic s_echo_ready;
  logic [31:0] s_echo_data = 'x;
  logic s_echo_last = 1'bx;
  logic m_det_valid;
  logic m_det_ready = 1'b1;
  logic [31:0] m_det_data;
  logic m_det_last;
  logic [7:0] s_axi_awaddr = 'x;
  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [31:0] s_axi_wdata = 'x;
  logic [3:0] s_axi_wstrb = 'x;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b1;
  logic [7:0] s_axi_araddr = 'x;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b1;
  logic [10:0] scan_in = '0;
  logic [10:0] scan_out;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;

  stap dut (.*);

  // control outputs of the interface document, one bit each
  // Bits 11 to 9 belong to the clk domain, the rest to the axi_clk domain.
  localparam int CONTROLS = 12;
  localparam int CLK_CONTROLS = 3;

  logic [CONTROLS-1:0] control;
  string control_name [CONTROLS];

  assign control = {s_echo_ready, m_det_valid, m_det_last,
                    s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp,
                    s_axi_arready, s_axi_rvalid, s_axi_rresp};

  initial begin
    control_name[11] = "s_echo_ready";
    control_name[10] = "m_det_valid";
    control_name[9] = "m_det_last";
    control_name[8] = "s_axi_awready";
    control_name[7] = "s_axi_wready";
    control_name[6] = "s_axi_bvalid";
    control_name[5] = "s_axi_bresp[1]";
    control_name[4] = "s_axi_bresp[0]";
    control_name[3] = "s_axi_arready";
    control_name[2] = "s_axi_rvalid";
    control_name[1] = "s_axi_rresp[1]";
    control_name[0] = "s_axi_rresp[0]";
  end

  // clocks with aligned rising edges
  always #(CLK_HALF) clk = ~clk;

  initial begin
    #(CLK_HALF);
    forever begin
      axi_clk = ~axi_clk;
      #(AXI_HALF);
    end
  end

  // clk cycles from the release of rst_n
  int cycle = -RESET_CYCLES;
  bit clk_checked = 1'b0;
  bit axi_checked = 1'b0;

  always @(posedge clk) cycle <= cycle + 1;

  // check the controls between clock edges
  int first_cycle [CONTROLS];
  realtime first_time [CONTROLS];
  int unknown_cycles [CONTROLS];
  int checked_cycles = 0;

  initial begin
    for (int bit_index = 0; bit_index < CONTROLS; bit_index++) begin
      first_cycle[bit_index] = -1;
      unknown_cycles[bit_index] = 0;
    end
  end

  always @(negedge clk) begin
    if (clk_checked) checked_cycles <= checked_cycles + 1;
    for (int bit_index = 0; bit_index < CONTROLS; bit_index++) begin
      if ((bit_index >= CONTROLS - CLK_CONTROLS ? clk_checked : axi_checked) &&
          $isunknown(control[bit_index])) begin
        if (first_cycle[bit_index] < 0) begin
          first_cycle[bit_index] = cycle;
          first_time[bit_index] = $realtime;
          $display("xprop: %s is %b at cycle %0d (%0.2f ns)",
                   control_name[bit_index], control[bit_index], cycle, $realtime);
        end
        unknown_cycles[bit_index]++;
      end
    end
  end

  // The controls must be unknown before the first clock edge. A control that
  // is known there has an initial value or the run is not four-state, and
  // the check below would then prove nothing.
  int known_at_start = 0;

  initial begin
    #1ns;
    for (int bit_index = 0; bit_index < CONTROLS; bit_index++) begin
      if (!$isunknown(control[bit_index])) begin
        known_at_start++;
        $display("xprop: %s is %b before the first clock edge",
                 control_name[bit_index], control[bit_index]);
      end
    end
    $display("xprop: %0d of %0d control bits unknown before the first clock edge",
             CONTROLS - known_at_start, CONTROLS);
  end

  // AXI4-Lite master
  int traffic_errors = 0;

  task automatic axi_write(input logic [7:0] address, input logic [31:0] data,
                           input logic [1:0] expected);
    bit address_done = 1'b0;
    bit data_done = 1'b0;
    int waited = 0;
    @(posedge axi_clk);
    s_axi_awaddr <= address;
    s_axi_awvalid <= 1'b1;
    s_axi_wdata <= data;
    s_axi_wstrb <= 4'hF;
    s_axi_wvalid <= 1'b1;
    while (!(address_done && data_done) && waited < WAIT_LIMIT) begin
      @(posedge axi_clk);
      waited++;
      if (s_axi_awvalid && s_axi_awready === 1'b1) begin
        address_done = 1'b1;
        s_axi_awvalid <= 1'b0;
        s_axi_awaddr <= 'x;
      end
      if (s_axi_wvalid && s_axi_wready === 1'b1) begin
        data_done = 1'b1;
        s_axi_wvalid <= 1'b0;
        s_axi_wdata <= 'x;
        s_axi_wstrb <= 'x;
      end
    end
    while (s_axi_bvalid !== 1'b1 && waited < WAIT_LIMIT) begin
      @(posedge axi_clk);
      waited++;
    end
    if (waited >= WAIT_LIMIT) begin
      s_axi_awvalid <= 1'b0;
      s_axi_awaddr <= 'x;
      s_axi_wvalid <= 1'b0;
      s_axi_wdata <= 'x;
      s_axi_wstrb <= 'x;
      $display("xprop: write of 0x%02h timed out after %0d axi_clk cycles", address, waited);
      traffic_errors++;
    end else begin
      $display("xprop: write 0x%02h = 0x%08h, response %b", address, data, s_axi_bresp);
      if (s_axi_bresp !== expected) begin
        $display("xprop: write 0x%02h expected response %b", address, expected);
        traffic_errors++;
      end
    end
  endtask

  task automatic axi_read(input logic [7:0] address, output logic [31:0] data,
                          output logic [1:0] response);
    int waited = 0;
    @(posedge axi_clk);
    s_axi_araddr <= address;
    s_axi_arvalid <= 1'b1;
    do begin
      @(posedge axi_clk);
      waited++;
    end while (s_axi_arready !== 1'b1 && waited < WAIT_LIMIT);
    s_axi_arvalid <= 1'b0;
    s_axi_araddr <= 'x;
    while (s_axi_rvalid !== 1'b1 && waited < WAIT_LIMIT) begin
      @(posedge axi_clk);
      waited++;
    end
    data = s_axi_rdata;
    response = s_axi_rresp;
    if (waited >= WAIT_LIMIT) begin
      $display("xprop: read of 0x%02h timed out after %0d axi_clk cycles", address, waited);
      traffic_errors++;
    end else begin
      $display("xprop: read 0x%02h = 0x%08h, response %b", address, data, response);
    end
  endtask

  task automatic axi_expect(input logic [7:0] address, input logic [31:0] expected_data,
                            input logic [1:0] expected_response);
    logic [31:0] data;
    logic [1:0] response;
    axi_read(address, data, response);
    if (data !== expected_data || response !== expected_response) begin
      $display("xprop: read 0x%02h expected 0x%08h, response %b",
               address, expected_data, expected_response);
      traffic_errors++;
    end
  endtask

  task automatic axi_traffic;
    logic [31:0] data;
    logic [1:0] response;
    axi_expect(A_ID, ID_VALUE, OKAY);
    axi_write(A_LOADING, 32'h0000_0200, OKAY);
    axi_expect(A_LOADING, 32'h0000_0200, OKAY);
    axi_write(A_STEER, 32'h7FFF_0000, OKAY);
    axi_write(A_BLOCK, 32'h0000_1100, SLVERR);
    axi_expect(A_UNMAPPED, 32'h0, SLVERR);
    axi_write(A_CTRL, 32'h0000_0003, OKAY);
    axi_read(A_STATUS, data, response);
    axi_read(A_CTRL, data, response);
    axi_read(A_LINE_CYCLES, data, response);
  endtask

  // echo samples, valid held until accepted
  int echo_sent = 0;

  task automatic echo_traffic;
    int waited = 0;
    for (int sample = 0; sample < ECHO_SAMPLES; sample++) begin
      @(posedge clk);
      s_echo_valid <= 1'b1;
      s_echo_data <= {16'(sample * 1000), 16'(-sample * 700)};
      s_echo_last <= 1'b0;
      do begin
        @(posedge clk);
        waited++;
      end while (s_echo_ready !== 1'b1 && waited < WAIT_LIMIT * 8);
      s_echo_valid <= 1'b0;
      s_echo_data <= 'x;
      s_echo_last <= 1'bx;
      if (s_echo_ready === 1'b1) echo_sent++;
    end
    $display("xprop: %0d of %0d echo samples accepted", echo_sent, ECHO_SAMPLES);
    if (echo_sent != ECHO_SAMPLES) traffic_errors++;
  endtask

  // pulses for a whole line, valid held high
  // The first pulse goes on from the samples sent before, so that it is good.
  // The samples are small pseudo-random values, so that the solver sees a
  // well-conditioned R.
  task automatic echo_pulses(input int pulses);
    int waited = 0;
    int state = 1;
    for (int pulse = 0; pulse < pulses; pulse++) begin
      for (int sample = pulse == 0 ? echo_sent : 0; sample < PULSE_SAMPLES; sample++) begin
        state = state * 1103515245 + 12345;
        s_echo_valid <= 1'b1;
        s_echo_data <= {16'(state[30:21] - 512), 16'(state[20:11] - 512)};
        s_echo_last <= sample == PULSE_SAMPLES - 1;
        do begin
          @(posedge clk);
          waited++;
        end while (s_echo_ready !== 1'b1 && waited < LINE_LIMIT);
      end
      $display("xprop: pulse %0d sent at cycle %0d", pulse, cycle);
    end
    s_echo_valid <= 1'b0;
    s_echo_data <= 'x;
    s_echo_last <= 1'bx;
    if (waited >= LINE_LIMIT) begin
      $display("xprop: echo stream held off for %0d cycles", waited);
      traffic_errors++;
    end
  endtask

  // outputs of the line, with m_det_ready low one cycle in three
  task automatic det_line;
    int outputs = 0;
    int waited = 0;
    bit done = 1'b0;
    while (!done && waited < LINE_LIMIT) begin
      @(posedge clk);
      waited++;
      if (m_det_valid === 1'b1 && m_det_ready) begin
        outputs++;
        done = m_det_last === 1'b1;
      end
      m_det_ready <= waited % 3 != 0;
    end
    m_det_ready <= 1'b1;
    if (done) begin
      $display("xprop: line ended at cycle %0d after %0d outputs", cycle, outputs);
    end else begin
      $display("xprop: line did not end within %0d cycles, %0d outputs", LINE_LIMIT, outputs);
      traffic_errors++;
    end
  endtask

  task automatic toggle_det_ready(input int cycles);
    for (int index = 0; index < cycles; index++) begin
      @(posedge clk);
      m_det_ready <= ~m_det_ready;
    end
    @(posedge clk);
    m_det_ready <= 1'b1;
  endtask

  // reset, idle, traffic and idle again
  initial begin
    int unknown;
    $display("xprop: both resets asserted at 0 ns");
    fork
      begin
        repeat (RESET_CYCLES) @(posedge clk);
        rst_n <= 1'b1;
        $display("xprop: rst_n released at %0.2f ns", $realtime);
        @(negedge clk);
        clk_checked = 1'b1;
      end
      begin
        repeat (RESET_CYCLES) @(posedge axi_clk);
        axi_rst_n <= 1'b1;
        $display("xprop: axi_rst_n released at %0.2f ns", $realtime);
        @(negedge clk);
        axi_checked = 1'b1;
      end
    join

    $display("xprop: idle inputs for %0d cycles", IDLE_CYCLES);
    wait (cycle >= IDLE_CYCLES);

    $display("xprop: traffic from cycle %0d", cycle);
    fork
      axi_traffic();
      echo_traffic();
      toggle_det_ready(160);
    join
    $display("xprop: traffic done at cycle %0d", cycle);

    if ($test$plusargs("line")) begin
      $display("xprop: whole line from cycle %0d", cycle);
      fork
        echo_pulses(TAPS);
        det_line();
      join
    end

    repeat (TAIL_CYCLES) @(posedge clk);
    @(negedge clk);

    unknown = 0;
    for (int bit_index = CONTROLS - 1; bit_index >= 0; bit_index--) begin
      if (first_cycle[bit_index] >= 0) begin
        unknown++;
        $display("xprop: %s unknown from cycle %0d (%0.2f ns), %0d cycles in all",
                 control_name[bit_index], first_cycle[bit_index], first_time[bit_index],
                 unknown_cycles[bit_index]);
      end
    end
    if (unknown == 0 && traffic_errors == 0 && known_at_start == 0) begin
      $display("xprop: PASS, %0d control bits known in all %0d cycles after reset",
               CONTROLS, checked_cycles);
    end else begin
      $write("xprop: FAIL,");
      for (int bit_index = CONTROLS - 1; bit_index >= 0; bit_index--) begin
        if (first_cycle[bit_index] >= 0) begin
          $write(" %s unknown at cycle %0d,", control_name[bit_index], first_cycle[bit_index]);
        end
      end
      $display(" %0d traffic errors, %0d control bits known at the start",
               traffic_errors, known_at_start);
    end
    $finish;
  end

  // stop a run that hangs
  initial begin
    #((RUN_LIMIT + ($test$plusargs("line") ? 2 * LINE_LIMIT : 0)) * 2 * CLK_HALF);
    $display("xprop: FAIL, time-out at %0.2f ns", $realtime);
    $finish;
  end

endmodule
