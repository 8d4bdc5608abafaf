// Suppressor testbench

`timescale 1ns/1ps

module stap_tb;

  import stap_pkg::*;

  // case sizes
  localparam int PULSE_WORDS = CHANNELS * CELLS;
  localparam int MAX_PULSES = 7;
  localparam int MAX_WINDOWS = MAX_PULSES - TAPS + 1;
  localparam int MAX_CFGS = 3;
  localparam int CFG_WORDS = 3 + N;
  localparam int TRAIN_SPAN = (TRAIN - 1) * SNAP_CYCLES;
  localparam int MAX_TAGS = 1024;

  // register map
  localparam logic [7:0] A_ID = 8'h00;
  localparam logic [7:0] A_CTRL = 8'h04;
  localparam logic [7:0] A_STATUS = 8'h08;
  localparam logic [7:0] A_LOADING = 8'h0C;
  localparam logic [7:0] A_BLOCK = 8'h10;
  localparam logic [7:0] A_OUT_SHIFT = 8'h14;
  localparam logic [7:0] A_LINE_CYCLES = 8'h18;
  localparam logic [7:0] A_TRAIN_CYCLES = 8'h1C;
  localparam logic [7:0] A_STEER = 8'h40;

  localparam logic [31:0] ID_RESET = 32'h5354_0103;
  localparam logic [31:0] LOADING_RESET = 32'h0000_0100;
  localparam logic [31:0] BLOCK_RESET = 32'h0000_0800;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam logic [31:0] CTRL_ENABLE = 32'h1;
  localparam logic [31:0] CTRL_COMMIT = 32'h2;
  localparam logic [31:0] ST_BUSY = 32'h1;
  localparam logic [31:0] ST_FRAMING = 32'h2;
  localparam logic [31:0] ST_VALID = 32'h4;

  // echo commands
  localparam int ECHO_GOOD = 0;
  localparam int ECHO_EARLY = 1;
  localparam int ECHO_MISSING = 2;

  // ports
  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  logic s_echo_valid = 1'b0;
  logic s_echo_ready;
  logic [31:0] s_echo_data = '0;
  logic s_echo_last = 1'b0;
  logic m_det_valid;
  logic m_det_ready = 1'b0;
  logic [31:0] m_det_data;
  logic m_det_last;
  logic [7:0] s_axi_awaddr = '0;
  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [7:0] s_axi_araddr = '0;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  logic [10:0] scan_in = '0;
  logic [10:0] scan_out;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;

  stap dut (
    .clk(clk),
    .rst_n(rst_n),
    .axi_clk(axi_clk),
    .axi_rst_n(axi_rst_n),
    .s_echo_valid(s_echo_valid),
    .s_echo_ready(s_echo_ready),
    .s_echo_data(s_echo_data),
    .s_echo_last(s_echo_last),
    .m_det_valid(m_det_valid),
    .m_det_ready(m_det_ready),
    .m_det_data(m_det_data),
    .m_det_last(m_det_last),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .scan_en(scan_en),
    .test_mode(test_mode)
  );

  // clocks
  real period_ns = 8.68;
  int unsigned cycle = 0;
  realtime tick_time = -1.0;

  initial begin : clocks
    string text;
    if ($value$plusargs("period_ns=%s", text)) period_ns = text.atoreal();
    forever begin
      #(period_ns / 2.0);
      cycle = cycle + 1;
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #(period_ns / 2.0);
      if (!axi_clk) tick_time = $realtime;
      clk = 1'b0;
    end
  end

  // random numbers
  int unsigned rng = 32'h2545_F491;

  function automatic int unsigned random32();
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 17);
    rng = rng ^ (rng << 5);
    return rng;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic bit chance(input int percent);
    return int'(random32() % 100) < percent;
  endfunction

  // verdict
  bit failed = 1'b0;
  int lines_done = 0;

  task automatic fail(input string text);
    if (!failed) $display("BENCH FAIL: %s (cycle %0d, %0d lines done)", text, cycle, lines_done);
    failed = 1'b1;
    $finish;
  endtask

  int unsigned watchdog_limit = 32'd100_000;

  initial begin : watchdog
    forever begin
      #(period_ns * 1000.0);
      if (cycle > watchdog_limit)
        fail($sformatf("watchdog after %0d cycles: %0d echo commands queued, echo %s, %0d lines expected, %0d outputs of the current line",
                       watchdog_limit, echo_queue.size(), echo_busy ? "busy" : "idle", exp_window.size(), mon_cell));
    end
  end

  // case data
  logic [31:0] pulse_mem [MAX_PULSES * PULSE_WORDS];
  logic [31:0] expect_mem [MAX_CFGS * MAX_WINDOWS * CELLS];
  logic [31:0] cfg_mem [MAX_CFGS * CFG_WORDS];
  logic [31:0] hex_words [$];
  string cases_root = "tests/cases";
  int case_pulses = 0;
  int case_windows = 0;

  task automatic load_hex(input string path, input int words);
    int fd;
    int code;
    logic [31:0] word;
    hex_words.delete();
    fd = $fopen(path, "r");
    if (fd == 0) fail({"cannot open ", path});
    forever begin
      code = $fscanf(fd, "%h", word);
      if (code != 1) break;
      hex_words.push_back(word);
    end
    $fclose(fd);
    if (hex_words.size() != words)
      fail($sformatf("%s holds %0d words, %0d expected", path, hex_words.size(), words));
  endtask

  task automatic load_case(input string name, input int pulses, input int cfgs);
    string dir;
    void'($value$plusargs("cases=%s", cases_root));
    dir = {cases_root, "/", name};
    case_pulses = pulses;
    case_windows = pulses - TAPS + 1;
    load_hex({dir, "/pulses.hex"}, pulses * PULSE_WORDS);
    foreach (hex_words[i]) pulse_mem[i] = hex_words[i];
    for (int k = 0; k < cfgs; k++) begin
      load_hex($sformatf("%s/cfg%0d.hex", dir, k), CFG_WORDS);
      foreach (hex_words[i]) cfg_mem[k * CFG_WORDS + i] = hex_words[i];
      load_hex($sformatf("%s/expect%0d.hex", dir, k), case_windows * CELLS);
      foreach (hex_words[i]) expect_mem[k * MAX_WINDOWS * CELLS + i] = hex_words[i];
    end
    $display("case %s: %0d pulses, %0d windows, %0d configurations", name, pulses, case_windows, cfgs);
  endtask

  function automatic logic [31:0] cfg_word(input int k, input int index);
    return cfg_mem[k * CFG_WORDS + index];
  endfunction

  function automatic logic [31:0] expected(input int k, input int window, input int position);
    return expect_mem[(k * MAX_WINDOWS + window) * CELLS + position];
  endfunction

  // expected lines, oldest first
  int exp_window [$];
  int exp_mask [$];
  int exp_tag [$];
  bit expect_lines = 1'b1;
  int line_mask = 1;
  int good_run = 0;
  int last_good = -1;

  // echo stream
  typedef struct packed {
    int pulse;
    int kind;
    int length;
    int hold;
    int gap;
    int tag;
  } echo_cmd_t;

  echo_cmd_t echo_queue [$];
  event echo_kick;
  bit echo_abort = 1'b0;
  bit echo_busy = 1'b0;
  int next_tag = 0;
  int unsigned echo_end_cycle [MAX_TAGS] = '{default: 0};
  bit echo_sent [MAX_TAGS] = '{default: 1'b0};
  bit echo_started [MAX_TAGS] = '{default: 1'b0};
  int last_delay = 0;

  initial void'($value$plusargs("last_delay=%d", last_delay));

  task automatic echo_idle();
    s_echo_valid = 1'b0;
    s_echo_data = random32();
    s_echo_last = random32() % 2;
  endtask

  // Return from a command at once when a reset aborts it, with valid low.
  task automatic echo_run(input echo_cmd_t cmd);
    int count;
    bit accepted;
    bit last;
    count = cmd.kind == ECHO_EARLY ? cmd.length :
            cmd.kind == ECHO_MISSING ? PULSE_WORDS + cmd.length : PULSE_WORDS;
    for (int n = 0; n < count; n++) begin
      while (cmd.gap > 0 && chance(cmd.gap)) begin
        echo_idle();
        @(negedge clk);
        if (echo_abort) return;
      end
      if (n == count - 1 && cmd.hold >= 0) begin
        while (lines_done < cmd.hold) begin
          echo_idle();
          @(negedge clk);
          if (echo_abort) return;
        end
        repeat (last_delay) begin
          echo_idle();
          @(negedge clk);
          if (echo_abort) return;
        end
      end
      last = n == count - 1 && !(cmd.kind == ECHO_MISSING && count == PULSE_WORDS);
      s_echo_valid = 1'b1;
      s_echo_data = pulse_mem[(cmd.pulse * PULSE_WORDS + n) % (case_pulses * PULSE_WORDS)];
      s_echo_last = last;
      forever begin
        accepted = s_echo_ready === 1'b1;
        if (cmd.kind == ECHO_MISSING && n > PULSE_WORDS && !accepted)
          fail("s_echo_ready low while the samples after a missing last are dropped");
        @(negedge clk);
        if (echo_abort) return;
        if (accepted) break;
      end
      echo_started[cmd.tag] = 1'b1;
      if (last) begin
        echo_end_cycle[cmd.tag] = cycle;
        echo_sent[cmd.tag] = 1'b1;
      end
    end
    echo_idle();
  endtask

  initial begin : echo_driver
    echo_cmd_t cmd;
    forever begin
      if (echo_queue.size() == 0) @(echo_kick);
      if (echo_abort || echo_queue.size() == 0) begin
        @(negedge clk);
        continue;
      end
      cmd = echo_queue.pop_front();
      echo_busy = 1'b1;
      echo_run(cmd);
      echo_busy = 1'b0;
    end
  end

  // Queue one pulse and, for the third good pulse in a row, the line it completes.
  task automatic send_pulse(input int pulse, input int kind = ECHO_GOOD, input int length = 0,
                            input int hold = -1, input int gap = 0, output int tag);
    echo_cmd_t cmd;
    tag = next_tag;
    next_tag++;
    if (next_tag >= MAX_TAGS) fail("too many echo commands");
    cmd.pulse = pulse;
    cmd.kind = kind;
    cmd.length = length;
    cmd.hold = hold;
    cmd.gap = gap;
    cmd.tag = tag;
    if (kind == ECHO_GOOD) begin
      if (expect_lines && good_run > 0 && pulse != last_good + 1)
        fail("bench sequence sends pulses out of order");
      good_run++;
      last_good = pulse;
      if (expect_lines && line_mask != 0 && good_run >= TAPS) begin
        if (pulse - TAPS + 1 < 0 || pulse - TAPS + 1 >= case_windows) fail("bench sequence has no window");
        exp_window.push_back(pulse - TAPS + 1);
        exp_mask.push_back(line_mask);
        exp_tag.push_back(tag);
      end
    end else begin
      good_run = 0;
    end
    echo_queue.push_back(cmd);
    ->echo_kick;
  endtask

  task automatic send_pulses(input int first, input int count, input int gap = 0);
    int tag;
    for (int p = first; p < first + count; p++) send_pulse(p, ECHO_GOOD, 0, -1, gap, tag);
  endtask

  // detector stream
  bit monitor_on = 1'b0;
  bit mon_strict = 1'b1;
  int mon_cell = 0;
  int mon_mask = 0;
  int lines_free = 0;
  int det_ready_pct = 100;
  bit det_bursts = 1'b0;
  int burst_left = 0;
  bit burst_ready = 1'b1;
  int hold_line = -1;
  int hold_cell = -1;
  int hold_length = 0;
  int hold_left = 0;
  int hold_done = -1;
  int unsigned line_cycles_max = 0;
  int line_cfg [$];
  int unsigned line_span [$];

  function automatic int lowest_bit(input int mask);
    for (int k = 0; k < 32; k++) if (mask[k]) return k;
    return -1;
  endfunction

  task automatic take_output(input logic [31:0] data, input logic last);
    int window;
    int first;
    int unsigned span;
    if (mon_strict) begin
      if (exp_window.size() == 0) fail($sformatf("output 0x%08x with no line expected", data));
      window = exp_window[0];
      if (mon_cell == 0) begin
        mon_mask = exp_mask[0];
        if (!echo_sent[exp_tag[0]])
          fail($sformatf("window %0d starts before its newest pulse is complete", window));
      end
      first = lowest_bit(mon_mask);
      for (int k = 0; k < MAX_CFGS; k++)
        if (mon_mask[k] && expected(k, window, mon_cell) !== data) mon_mask[k] = 1'b0;
      if (mon_mask == 0)
        fail($sformatf("window %0d cell %0d: output 0x%08x, expected 0x%08x (configuration %0d)",
                       window, mon_cell, data, expected(first, window, mon_cell), first));
    end
    if (last !== (mon_cell == CELLS - 1))
      fail($sformatf("m_det_last is %0d on cell %0d", last, mon_cell));
    mon_cell++;
    if (mon_cell == CELLS) begin
      mon_cell = 0;
      if (mon_strict) begin
        span = cycle + 1 - echo_end_cycle[exp_tag[0]];
        if (span > line_cycles_max) line_cycles_max = span;
        line_cfg.push_back(lowest_bit(mon_mask));
        line_span.push_back(span);
        void'(exp_window.pop_front());
        void'(exp_mask.pop_front());
        void'(exp_tag.pop_front());
        lines_done++;
        $display("[%0d] line %0d matches window %0d of configuration %0d, %0d cycles after its last echo",
                 cycle, lines_done, window, lowest_bit(mon_mask), span);
      end else begin
        lines_free++;
      end
    end
  endtask

  // Decide ready for the coming edge and take the output that it transfers.
  initial begin : detector
    bit held;
    logic [31:0] held_data;
    logic held_last;
    bit ready;
    held = 1'b0;
    held_data = '0;
    held_last = 1'b0;
    forever begin
      @(negedge clk);
      if (!monitor_on || rst_n !== 1'b1) begin
        held = 1'b0;
        mon_cell = 0;
        hold_left = 0;
        m_det_ready = chance(50);
        continue;
      end
      if ($isunknown(m_det_valid)) fail("m_det_valid is unknown");
      if (held) begin
        if (m_det_valid !== 1'b1) fail("m_det_valid fell before its transfer");
        if (m_det_data !== held_data || m_det_last !== held_last)
          fail("m_det_data or m_det_last changed before its transfer");
      end
      // hold once in line hold_line, or in every line when it is negative
      if (hold_left == 0 && hold_cell >= 0 && mon_cell == hold_cell && lines_done != hold_done &&
          (hold_line < 0 || lines_done == hold_line)) begin
        hold_left = hold_length;
        hold_done = lines_done;
        if (hold_line >= 0) hold_cell = -1;
        $display("[%0d] m_det_ready held low for %0d cycles at cell %0d", cycle, hold_length, mon_cell);
      end
      if (hold_left > 0) begin
        ready = 1'b0;
        hold_left--;
      end else if (det_bursts) begin
        if (burst_left == 0) begin
          burst_ready = chance(det_ready_pct);
          burst_left = random_range(1, 40);
        end
        burst_left--;
        ready = burst_ready;
      end else begin
        ready = det_ready_pct >= 100 || chance(det_ready_pct);
      end
      m_det_ready = ready;
      if (m_det_valid === 1'b1 && ready) begin
        held = 1'b0;
        take_output(m_det_data, m_det_last);
      end else begin
        held = m_det_valid === 1'b1;
        held_data = m_det_data;
        held_last = m_det_last;
      end
    end
  end

  // AXI4-Lite master
  int axi_resp_delay = 0;
  int axi_resp_hold = -1;
  int unsigned axi_write_cycle = 0;

  task automatic axi_tick();
    do @(negedge clk); while (axi_clk !== 1'b0);
  endtask

  task automatic axi_align();
    if ($realtime != tick_time) axi_tick();
  endtask

  task automatic axi_write(input logic [7:0] addr, input logic [31:0] data, input logic [3:0] strb,
                           output logic [1:0] resp, input int aw_delay = 0, input int w_delay = 0);
    int step;
    int delay;
    bit aw_done;
    bit w_done;
    bit aw_fire;
    bit w_fire;
    bit b_fire;
    bit b_seen;
    axi_align();
    step = 0;
    aw_done = 1'b0;
    w_done = 1'b0;
    while (!(aw_done && w_done)) begin
      if (!aw_done && step == aw_delay) begin
        s_axi_awaddr = addr;
        s_axi_awvalid = 1'b1;
      end
      if (!w_done && step == w_delay) begin
        s_axi_wdata = data;
        s_axi_wstrb = strb;
        s_axi_wvalid = 1'b1;
      end
      if (s_axi_bvalid === 1'b1) fail($sformatf("write response to 0x%02x before its address and data", addr));
      aw_fire = s_axi_awvalid && s_axi_awready === 1'b1;
      w_fire = s_axi_wvalid && s_axi_wready === 1'b1;
      axi_tick();
      if (aw_fire) begin
        s_axi_awvalid = 1'b0;
        s_axi_awaddr = random32();
        aw_done = 1'b1;
      end
      if (w_fire) begin
        s_axi_wvalid = 1'b0;
        s_axi_wdata = random32();
        s_axi_wstrb = random32();
        w_done = 1'b1;
      end
      step++;
      if (step > 200) fail($sformatf("write to 0x%02x not accepted", addr));
    end
    axi_write_cycle = cycle;
    delay = axi_resp_hold >= 0 ? axi_resp_hold : axi_resp_delay > 0 ? random_range(0, axi_resp_delay) : 0;
    step = 0;
    b_seen = 1'b0;
    forever begin
      if (step >= delay) s_axi_bready = 1'b1;
      if (b_seen && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== resp))
        fail("s_axi_bvalid or s_axi_bresp changed before its transfer");
      b_seen = s_axi_bvalid === 1'b1;
      b_fire = b_seen && s_axi_bready;
      resp = s_axi_bresp;
      axi_tick();
      if (b_fire) break;
      step++;
      if (step > 200) fail($sformatf("no write response from 0x%02x", addr));
    end
    s_axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [7:0] addr, output logic [31:0] data, output logic [1:0] resp);
    int step;
    int delay;
    bit fire;
    bit seen;
    logic [31:0] seen_data;
    axi_align();
    s_axi_araddr = addr;
    s_axi_arvalid = 1'b1;
    step = 0;
    do begin
      fire = s_axi_arready === 1'b1;
      axi_tick();
      step++;
      if (step > 200) fail($sformatf("read of 0x%02x not accepted", addr));
    end while (!fire);
    s_axi_arvalid = 1'b0;
    s_axi_araddr = random32();
    delay = axi_resp_delay > 0 ? random_range(0, axi_resp_delay) : 0;
    step = 0;
    seen = 1'b0;
    seen_data = '0;
    forever begin
      if (step >= delay) s_axi_rready = 1'b1;
      if (seen && (s_axi_rvalid !== 1'b1 || s_axi_rdata !== seen_data || s_axi_rresp !== resp))
        fail("s_axi_rvalid, s_axi_rdata or s_axi_rresp changed before its transfer");
      seen = s_axi_rvalid === 1'b1;
      seen_data = s_axi_rdata;
      fire = seen && s_axi_rready;
      data = s_axi_rdata;
      resp = s_axi_rresp;
      axi_tick();
      if (fire) break;
      step++;
      if (step > 200) fail($sformatf("no read data from 0x%02x", addr));
    end
    s_axi_rready = 1'b0;
  endtask

  // Offer a second write as soon as the first is taken, and hold the first
  // response back for six cycles before taking both in order.
  task automatic axi_back_to_back(input logic [7:0] addr1, input logic [31:0] data1,
                                  input logic [7:0] addr2, input logic [31:0] data2,
                                  input logic [1:0] want1 = OKAY);
    logic [1:0] resp [$];
    bit aw_fire;
    bit w_fire;
    bit b_fire;
    bit second;
    int ticks;
    axi_align();
    s_axi_awaddr = addr1;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data1;
    s_axi_wstrb = 4'hF;
    s_axi_wvalid = 1'b1;
    second = 1'b0;
    ticks = 0;
    while (resp.size() < 2) begin
      aw_fire = s_axi_awvalid && s_axi_awready === 1'b1;
      w_fire = s_axi_wvalid && s_axi_wready === 1'b1;
      b_fire = s_axi_bvalid === 1'b1 && s_axi_bready;
      if (second && resp.size() == 0 && (aw_fire || w_fire))
        fail("second write taken before the first response");
      if (b_fire) resp.push_back(s_axi_bresp);
      axi_tick();
      if (aw_fire) s_axi_awvalid = 1'b0;
      if (w_fire) s_axi_wvalid = 1'b0;
      if (!second && !s_axi_awvalid && !s_axi_wvalid) begin
        s_axi_awaddr = addr2;
        s_axi_awvalid = 1'b1;
        s_axi_wdata = data2;
        s_axi_wvalid = 1'b1;
        second = 1'b1;
        ticks = 0;
      end
      ticks++;
      s_axi_bready = second && ticks > 6;
      if (ticks > 300) fail("writes behind a held response never finished");
    end
    s_axi_bready = 1'b0;
    if (resp[0] !== want1 || resp[1] !== OKAY)
      fail($sformatf("writes to 0x%02x and 0x%02x behind a held response answered %0d and %0d",
                     addr1, addr2, resp[0], resp[1]));
  endtask

  task automatic axi_reads_back_to_back(input logic [7:0] addr1, input logic [31:0] value1,
                                        input logic [7:0] addr2, input logic [31:0] value2,
                                        input logic [1:0] want1 = OKAY);
    logic [31:0] data [$];
    logic [1:0] resp [$];
    bit ar_fire;
    bit r_fire;
    bit second;
    int ticks;
    axi_align();
    s_axi_araddr = addr1;
    s_axi_arvalid = 1'b1;
    second = 1'b0;
    ticks = 0;
    while (resp.size() < 2) begin
      ar_fire = s_axi_arvalid && s_axi_arready === 1'b1;
      r_fire = s_axi_rvalid === 1'b1 && s_axi_rready;
      if (second && resp.size() == 0 && ar_fire) fail("second read taken before the first response");
      if (r_fire) begin
        data.push_back(s_axi_rdata);
        resp.push_back(s_axi_rresp);
      end
      axi_tick();
      if (ar_fire) begin
        s_axi_arvalid = second ? 1'b0 : 1'b1;
        s_axi_araddr = addr2;
        if (!second) ticks = 0;
        second = 1'b1;
      end
      ticks++;
      s_axi_rready = second && ticks > 6;
      if (ticks > 300) fail("reads behind a held response never finished");
    end
    s_axi_rready = 1'b0;
    if (data[0] !== value1 || resp[0] !== want1 || data[1] !== value2 || resp[1] !== OKAY)
      fail($sformatf("reads of 0x%02x and 0x%02x behind a held response gave 0x%08x/%0d and 0x%08x/%0d",
                     addr1, addr2, data[0], resp[0], data[1], resp[1]));
  endtask

  task automatic reg_write(input logic [7:0] addr, input logic [31:0] data,
                           input logic [1:0] want = OKAY, input logic [3:0] strb = 4'hF);
    logic [1:0] resp;
    axi_write(addr, data, strb, resp);
    if (resp !== want)
      fail($sformatf("write of 0x%08x to 0x%02x answered %0d, expected %0d", data, addr, resp, want));
  endtask

  task automatic reg_read(input logic [7:0] addr, output logic [31:0] data, input logic [1:0] want = OKAY);
    logic [1:0] resp;
    axi_read(addr, data, resp);
    if (resp !== want) fail($sformatf("read of 0x%02x answered %0d, expected %0d", addr, resp, want));
  endtask

  task automatic reg_expect(input logic [7:0] addr, input logic [31:0] value, input string what = "");
    logic [31:0] data;
    reg_read(addr, data);
    if (data !== value)
      fail($sformatf("register 0x%02x reads 0x%08x, expected 0x%08x %s", addr, data, value, what));
  endtask

  task automatic wait_commit(input int limit);
    logic [31:0] data;
    int unsigned start;
    start = cycle;
    forever begin
      reg_read(A_CTRL, data);
      if (!data[1]) break;
      if (cycle - start > limit) fail("CTRL.commit never cleared");
      repeat (limit > 2000 ? 200 : 4) @(negedge clk);
    end
  endtask

  task automatic write_cfg(input int k);
    reg_write(A_LOADING, cfg_word(k, 0));
    reg_write(A_BLOCK, cfg_word(k, 1));
    reg_write(A_OUT_SHIFT, cfg_word(k, 2));
    for (int i = 0; i < N; i++) reg_write(A_STEER + 8'(4 * i), cfg_word(k, 3 + i));
  endtask

  task automatic expect_cfg_regs(input int k, input string what);
    reg_expect(A_LOADING, cfg_word(k, 0), what);
    reg_expect(A_BLOCK, cfg_word(k, 1), what);
    reg_expect(A_OUT_SHIFT, cfg_word(k, 2), what);
    for (int i = 0; i < N; i++) reg_expect(A_STEER + 8'(4 * i), cfg_word(k, 3 + i), what);
  endtask

  task automatic expect_reset_regs(input string what);
    reg_expect(A_ID, ID_RESET, what);
    reg_expect(A_CTRL, 0, what);
    reg_expect(A_LOADING, LOADING_RESET, what);
    reg_expect(A_BLOCK, BLOCK_RESET, what);
    reg_expect(A_OUT_SHIFT, 0, what);
    for (int i = 0; i < N; i++) reg_expect(A_STEER + 8'(4 * i), 0, what);
  endtask

  task automatic program_cfg(input int k, input int limit = 400);
    write_cfg(k);
    reg_write(A_CTRL, CTRL_ENABLE | CTRL_COMMIT);
    wait_commit(limit);
    $display("[%0d] configuration %0d committed", cycle, k);
  endtask

  // resets
  task automatic check_clk_ports(input string what);
    if (s_echo_ready !== 1'b0) fail({"s_echo_ready high ", what});
    if (m_det_valid !== 1'b0) fail({"m_det_valid high ", what});
  endtask

  task automatic check_axi_ports(input string what);
    if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0)
      fail({"an AXI ready is high ", what});
  endtask

  // Drop everything that the clk domain holds and check its ports while the
  // reset acts. The check starts at the third edge after assertion, behind the
  // two synchronizer flops, and ends at the first edge after release.
  task automatic clk_reset(input int cycles);
    echo_abort = 1'b1;
    s_echo_valid = 1'b0;
    s_echo_last = 1'b0;
    echo_queue.delete();
    exp_window.delete();
    exp_mask.delete();
    exp_tag.delete();
    good_run = 0;
    rst_n = 1'b0;
    for (int i = 1; i <= cycles; i++) begin
      @(negedge clk);
      if (i >= 3) check_clk_ports("during rst_n");
    end
    echo_abort = 1'b0;
    rst_n = 1'b1;
    fork
      begin
        @(negedge clk);
        check_clk_ports("while rst_n leaves the synchronizer");
      end
    join_none
  endtask

  task automatic axi_reset(input int cycles);
    axi_align();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    axi_rst_n = 1'b0;
    for (int i = 1; i <= cycles; i++) begin
      axi_tick();
      if (i >= 3) check_axi_ports("during axi_rst_n");
    end
    axi_rst_n = 1'b1;
    fork
      begin
        axi_tick();
        check_axi_ports("while axi_rst_n leaves the synchronizer");
      end
    join_none
  endtask

  task automatic start_up();
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    repeat (10) axi_tick();
    check_clk_ports("during the first reset");
    check_axi_ports("during the first reset");
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    repeat (4) @(negedge clk);
    monitor_on = 1'b1;
  endtask

  // waits
  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_lines(input int count);
    int unsigned start;
    start = cycle;
    while (lines_done < count) begin
      @(negedge clk);
      if (cycle - start > 60000 * (count - lines_done + 1))
        fail($sformatf("line %0d missing, %0d outputs of it seen", lines_done + 1, mon_cell));
    end
  endtask

  task automatic wait_sent(input int tag);
    while (!echo_sent[tag]) @(negedge clk);
  endtask

  task automatic wait_cell(input int line, input int position);
    while (lines_done < line || (lines_done == line && mon_cell < position)) @(negedge clk);
  endtask

  task automatic wait_echo_idle();
    while (echo_queue.size() != 0 || echo_busy) @(negedge clk);
  endtask

  task automatic expect_status(input logic [31:0] value, input string what);
    reg_expect(A_STATUS, value, what);
  endtask

  task automatic clear_framing();
    reg_write(A_STATUS, ST_FRAMING);
  endtask

  // Finish with every expected line seen and no output left over.
  task automatic finish_run();
    wait_echo_idle();
    wait_lines(lines_done + exp_window.size());
    wait_cycles(300);
    if (mon_cell != 0) fail($sformatf("%0d outputs of an unexpected line", mon_cell));
    if (exp_window.size() != 0) fail("expected lines left over");
    if (failed) return;
    $display("[%0d] %0d lines checked, %0d lines of random traffic not compared", cycle, lines_done, lines_free);
    $display("BENCH PASS");
    $finish;
  endtask

  // figures
  real snapshot_max = 0.0;
  bit figures = 1'b0;

  int line_offset = 1;

  function automatic string bits(input int values [$]);
    string text;
    text = "";
    foreach (values[i]) text = {text, values[i] ? "1" : "0"};
    return text;
  endfunction

  // LINE_CYCLES trails the bench's own count by the constant start latency.
  task automatic check_line_registers(input int line);
    logic [31:0] train;
    logic [31:0] span;
    real snapshot;
    int offset;
    reg_read(A_TRAIN_CYCLES, train);
    if (train !== TRAIN_SPAN)
      fail($sformatf("TRAIN_CYCLES reads %0d, expected %0d", train, TRAIN_SPAN));
    snapshot = real'(train) / real'(TRAIN - 1);
    if (snapshot > snapshot_max) snapshot_max = snapshot;
    reg_read(A_LINE_CYCLES, span);
    offset = int'(span) - int'(line_span[line]);
    if (span == 0 || offset > 0 || offset < -40 || (line_offset <= 0 && offset != line_offset))
      fail($sformatf("LINE_CYCLES reads %0d against %0d cycles from the last echo", span, line_span[line]));
    line_offset = offset;
    $display("[%0d] TRAIN_CYCLES %0d, LINE_CYCLES %0d", cycle, train, span);
  endtask

  // Send each pulse whole but hold its last sample until the line before has
  // ended, so that every line starts as soon as its newest pulse completes.
  // +last_delay=N offers it N cycles later, which moves the line start against
  // the free-running snapshot period.
  task automatic paced_lines(input int first, input int windows, input int gap);
    int base;
    int hold;
    int tags [$];
    int tag;
    base = lines_done;
    for (int p = first; p < first + windows + TAPS - 1; p++) begin
      hold = p - first >= TAPS - 1 ? base + p - first - TAPS + 1 : -1;
      send_pulse(p, ECHO_GOOD, 0, hold, gap, tag);
      tags.push_back(tag);
    end
    for (int w = 0; w < windows; w++) begin
      wait_sent(tags[w + TAPS - 1]);
      wait_cycles(64);
      expect_status(ST_BUSY | ST_VALID, "in mid-line");
      wait_lines(base + w + 1);
      wait_cycles(8);
      check_line_registers(base + w);
    end
  endtask

  task automatic print_figures();
    $display("FIGURE snapshot_cycles %0.2f", snapshot_max);
    $display("FIGURE line_cycles %0d", line_cycles_max);
  endtask

  // runs

  task automatic run_workload();
    load_case("scene", 7, 3);
    watchdog_limit = 200_000;
    start_up();
    program_cfg(0);
    line_mask = 1 << 0;
    paced_lines(0, case_windows, 0);
    expect_status(ST_VALID, "after the last line");
    print_figures();
  endtask

  task automatic run_small_blocks();
    load_case("scene", 7, 3);
    watchdog_limit = 120_000;
    start_up();
    program_cfg(1);
    line_mask = 1 << 1;
    paced_lines(0, 3, 25);
    print_figures();
  endtask

  task automatic run_guard0();
    load_case("scene", 7, 3);
    watchdog_limit = 120_000;
    start_up();
    program_cfg(2);
    line_mask = 1 << 2;
    det_ready_pct = 90;
    send_pulses(2, 5, 30);
  endtask

  task automatic run_det_stall();
    load_case("scene", 7, 3);
    watchdog_limit = 100_000;
    start_up();
    program_cfg(0);
    line_mask = 1 << 0;
    det_ready_pct = 70;
    hold_line = 0;
    hold_cell = 150;
    hold_length = 6000;
    send_pulses(0, 4, 10);
    wait_lines(1);
    det_bursts = 1'b1;
    det_ready_pct = 40;
    hold_line = 1;
    hold_cell = CELLS - 1;
    hold_length = 3000;
    wait_cell(1, CELLS - 1);
    wait_cycles(100);
    expect_status(ST_BUSY | ST_VALID, "while the last output is held");
  endtask

  task automatic run_framing();
    int tag;
    int tags [$];
    load_case("scene", 7, 3);
    watchdog_limit = 220_000;
    start_up();
    program_cfg(0);
    line_mask = 1 << 0;

    // early last while a line runs
    send_pulses(0, 3);
    wait_cell(0, 10);
    $display("[%0d] early last while window 0 runs", cycle);
    send_pulse(3, ECHO_EARLY, 1000, -1, 20, tag);
    wait_sent(tag);
    wait_cycles(20);
    expect_status(ST_BUSY | ST_FRAMING | ST_VALID, "after an early last");
    clear_framing();
    expect_status(ST_BUSY | ST_VALID, "after the framing error is cleared");
    send_pulses(3, 3, 10);
    wait_lines(2);
    expect_status(ST_VALID, "after window 3");

    // missing last, then dropped samples
    $display("[%0d] missing last", cycle);
    send_pulse(6, ECHO_MISSING, 37, -1, 0, tag);
    wait_sent(tag);
    wait_cycles(20);
    expect_status(ST_FRAMING | ST_VALID, "after a missing last");
    clear_framing();
    expect_status(ST_VALID, "after the framing error is cleared");
    send_pulses(0, 3, 5);
    wait_lines(3);

    // rst_n in mid-pulse
    $display("[%0d] rst_n in mid-pulse", cycle);
    send_pulse(1, ECHO_EARLY, 12, -1, 0, tag);
    wait_sent(tag);
    send_pulse(3, ECHO_GOOD, 0, -1, 0, tag);
    wait_cycles(900);
    wait_cycles(20);
    if (!echo_busy) fail("bench expected a pulse in flight");
    expect_status(ST_FRAMING | ST_VALID, "before rst_n");
    clk_reset(6);
    expect_status(0, "after rst_n");
    reg_expect(A_LINE_CYCLES, 0, "after rst_n");
    reg_expect(A_TRAIN_CYCLES, 0, "after rst_n");
    reg_expect(A_CTRL, CTRL_ENABLE, "after rst_n");
    expect_cfg_regs(0, "after rst_n");

    // lines without a committed copy are dropped
    $display("[%0d] three pulses before the commit", cycle);
    line_mask = 0;
    send_pulses(1, 3, 15);
    wait_echo_idle();
    wait_cycles(200);
    expect_status(0, "after a line with no committed configuration");
    reg_write(A_CTRL, CTRL_ENABLE | CTRL_COMMIT);
    wait_commit(400);
    expect_status(ST_VALID, "after the commit that follows rst_n");
    line_mask = 1 << 0;
    send_pulses(4, 1);

    // early last while a line runs, then lines back to back
    wait_cell(3, 10);
    $display("[%0d] early last while window 2 runs, then six pulses at full rate", cycle);
    send_pulse(5, ECHO_EARLY, 600, -1, 0, tag);
    wait_sent(tag);
    wait_cycles(20);
    expect_status(ST_BUSY | ST_FRAMING | ST_VALID, "after an early last");
    clear_framing();
    for (int p = 0; p < 6; p++) begin
      send_pulse(p, ECHO_GOOD, 0, -1, 0, tag);
      tags.push_back(tag);
    end

    // Pulse 5 takes the slot of pulse 1, the oldest of window 1, which must
    // end first, as every line does that starts after the barred one.
    wait_lines(6);
    if (echo_started[tags[5]])
      fail("pulse 5 was written into the slot of pulse 1 while window 1 ran");
    $display("[%0d] window 1 ended with pulse 5 held off", cycle);
  endtask

  task automatic run_commit();
    int tag;
    logic [31:0] data;
    load_case("scene", 7, 3);
    watchdog_limit = 200_000;
    start_up();
    program_cfg(0);
    line_mask = 1 << 0;

    // commit while a line runs
    send_pulses(0, 3);
    wait_cell(0, 1);
    $display("[%0d] commit of configuration 1 while window 0 runs", cycle);
    write_cfg(1);
    reg_write(A_CTRL, CTRL_ENABLE | CTRL_COMMIT);
    reg_expect(A_CTRL, CTRL_ENABLE | CTRL_COMMIT, "while a line runs");
    reg_write(A_STEER, ~cfg_word(1, 3), SLVERR);
    reg_write(A_LOADING, 32'h0000_0300, SLVERR);
    reg_write(A_BLOCK, 32'h0000_0001, SLVERR);
    reg_write(A_OUT_SHIFT, 32'h0000_0005, SLVERR);
    reg_write(A_STEER + 8'(4 * (N - 1)), 32'h1234_5678, SLVERR);
    expect_cfg_regs(1, "after refused writes");
    expect_status(ST_BUSY | ST_VALID, "with a commit pending");
    wait_commit(40000);
    if (lines_done < 1) fail("commit copied while a line runs");
    line_mask = 1 << 1;
    send_pulses(3, 1);
    wait_cell(1, 1);

    // axi_rst_n with a commit pending
    $display("[%0d] axi_rst_n with a commit pending while window 1 runs", cycle);
    write_cfg(2);
    reg_write(A_CTRL, CTRL_ENABLE | CTRL_COMMIT);
    axi_reset(5);
    expect_reset_regs("after axi_rst_n");
    expect_status(ST_BUSY | ST_VALID, "after axi_rst_n");
    send_pulses(4, 1);
    wait_cell(2, 1);

    // writes without commit and a withdrawn commit
    $display("[%0d] writes without commit while window 2 runs", cycle);
    write_cfg(2);
    expect_cfg_regs(2, "after writes without commit");
    reg_write(A_CTRL, CTRL_ENABLE | CTRL_COMMIT);
    reg_expect(A_CTRL, CTRL_ENABLE | CTRL_COMMIT, "while a line runs");
    reg_write(A_CTRL, CTRL_ENABLE);
    reg_expect(A_CTRL, CTRL_ENABLE, "after the commit is withdrawn");
    reg_write(A_LOADING, cfg_word(2, 0));
    send_pulses(5, 1);
    wait_cell(3, 1);

    // commit pending when the next line is pending too
    $display("[%0d] commit with window 4 pending behind window 3", cycle);
    reg_write(A_CTRL, CTRL_ENABLE | CTRL_COMMIT);
    line_mask = (1 << 1) | (1 << 2);
    send_pulses(6, 1);
    wait_commit(60000);
    reg_expect(A_CTRL, CTRL_ENABLE, "after the copy");
    wait_lines(5);
    $display("[%0d] window 4 used configuration %0d", cycle, line_cfg[4]);
    for (int i = 0; i < 4; i++)
      if (line_cfg[i] != (i == 0 ? 0 : 1)) fail($sformatf("line %0d used configuration %0d", i + 1, line_cfg[i]));
    expect_status(ST_VALID, "at the end");
  endtask

  // Send the case's pulses, one every spacing cycles or back to back when it is
  // 0, and expect the windows from first_new on from configuration new_cfg.
  task automatic switched_pulses(input int spacing, input int old_cfg, input int new_cfg, input int first_new);
    int unsigned start;
    int tag;
    start = cycle;
    for (int p = 0; p < case_pulses; p++) begin
      while (cycle < start + p * spacing) @(negedge clk);
      line_mask = 1 << (p - TAPS + 1 < first_new ? old_cfg : new_cfg);
      send_pulse(p, ECHO_GOOD, 0, -1, 0, tag);
    end
  endtask

  // A read issued 16 cycles after the line's last transfer must see commit
  // low. On the RTL a read issued 8 cycles after it already does.
  localparam int COPY_MARGIN = 16;

  // Commit configuration k while the given line runs and read CTRL every 2000
  // cycles. The copy must be taken as that line ends, although the next line
  // is pending by then.
  task automatic commit_behind_line(input int line, input int k);
    logic [31:0] data;
    int unsigned written;
    int unsigned ended;
    int unsigned issued;
    wait_cell(line, 1);
    $display("[%0d] commit of configuration %0d while window %0d runs", cycle, k, exp_window[0]);
    write_cfg(k);
    reg_write(A_CTRL, CTRL_ENABLE | CTRL_COMMIT);
    written = cycle;
    if (lines_done != line) fail("line ended before the commit was written");
    ended = 0;
    forever begin
      issued = cycle;
      reg_read(A_CTRL, data);
      if (!data[1]) begin
        if (lines_done == line) fail("CTRL.commit cleared while the line at its write runs");
        break;
      end
      if (ended != 0 && issued > ended + COPY_MARGIN)
        fail($sformatf("CTRL.commit still set %0d cycles after the line running at its write ended",
                       issued - ended));

      // note the end of the line and check that the next one was pending
      for (int i = 0; i < 2000; i++) begin
        @(negedge clk);
        if (ended == 0 && lines_done > line) begin
          ended = cycle;
          if (exp_tag.size() == 0 || !echo_sent[exp_tag[0]] || echo_end_cycle[exp_tag[0]] + 10 > ended)
            fail("bench expected the next line pending when the line at the commit ended");
          else
            $display("[%0d] line ended with window %0d pending since cycle %0d", cycle, exp_window[0],
                     echo_end_cycle[exp_tag[0]]);
        end
      end
    end
    $display("[%0d] CTRL.commit reads 0, %0d cycles after the write", cycle, cycle - written);
  endtask

  // Commit while lines run back to back, first behind a long detector stall
  // in every line, then with pulses sent faster than lines finish.
  task automatic run_commit_backlog();
    int base;
    load_case("scene", 7, 3);
    watchdog_limit = 400_000;
    start_up();
    program_cfg(1);

    // lines of 29,050 cycles against a pulse every 28,800
    $display("[%0d] pulses every 28800 cycles, m_det_ready low for 12000 cycles at cell 101", cycle);
    hold_line = -1;
    hold_cell = 101;
    hold_length = 12000;
    base = lines_done;
    fork
      switched_pulses(28800, 1, 0, 2);
      commit_behind_line(base + 1, 0);
    join
    wait_echo_idle();
    wait_lines(base + case_windows);
    hold_cell = -1;

    // both resets, then pulses back to back with the detector always ready
    $display("[%0d] both resets, then pulses back to back", cycle);
    axi_align();
    fork
      clk_reset(4);
      axi_reset(4);
    join
    program_cfg(1);
    base = lines_done;
    fork
      switched_pulses(0, 1, 2, 2);
      commit_behind_line(base + 1, 2);
    join
    wait_echo_idle();
    wait_lines(base + case_windows);
    expect_status(ST_VALID, "at the end");
  endtask

  // Random echo, detector and register traffic whose outputs are not compared.
  logic [31:0] shadow [MAX_CFGS + 4 + N];

  task automatic random_traffic(input int cycles);
    int unsigned stop;
    int tag;
    int pick;
    logic [31:0] data;
    logic [7:0] addr;
    stop = cycle + cycles;
    det_ready_pct = 60;
    while (cycle < stop) begin
      if (echo_queue.size() < 2) begin
        pick = random_range(0, 9);
        if (pick < 7) send_pulse(random_range(0, case_pulses - 1), ECHO_GOOD, 0, -1, random_range(0, 40), tag);
        else if (pick < 9) send_pulse(0, ECHO_EARLY, random_range(1, PULSE_WORDS - 1), -1, 0, tag);
        else send_pulse(0, ECHO_MISSING, random_range(1, 40), -1, 0, tag);
      end
      pick = random_range(0, N + 2);
      if (chance(40)) begin
        data = random32();
        if (pick < N) begin
          addr = A_STEER + 8'(4 * pick);
          shadow[3 + pick] = data;
        end else if (pick == N) begin
          addr = A_LOADING;
          data = data & 32'h3FFFF;
          shadow[0] = data;
        end else begin
          addr = A_OUT_SHIFT;
          data = data & 32'h3F;
          shadow[2] = data;
        end
        reg_write(addr, data);
      end else begin
        reg_read(pick < N ? A_STEER + 8'(4 * pick) : A_STATUS, data);
      end
      wait_cycles(random_range(0, 60));
    end
  endtask

  task automatic expect_shadow_regs(input string what);
    reg_expect(A_LOADING, shadow[0], what);
    reg_expect(A_BLOCK, shadow[1], what);
    reg_expect(A_OUT_SHIFT, shadow[2], what);
    for (int i = 0; i < N; i++) reg_expect(A_STEER + 8'(4 * i), shadow[3 + i], what);
  endtask

  // Assert axi_rst_n at this clk edge, which need not be an axi_clk tick. The
  // first rising axi_clk edge after the pin falls samples it, so the port check
  // starts one tick later when the pin falls between ticks.
  task automatic axi_reset_now(input int cycles);
    int ticks;
    int first_check;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    first_check = $realtime == tick_time ? 3 : 4;
    axi_rst_n = 1'b0;
    ticks = 0;
    for (int i = 1; i <= 2 * cycles; i++) begin
      @(negedge clk);
      if (axi_clk === 1'b0) ticks++;
      if (axi_clk === 1'b0 && ticks >= first_check) check_axi_ports("during axi_rst_n");
    end
    axi_rst_n = 1'b1;
    fork
      begin
        axi_tick();
        check_axi_ports("while axi_rst_n leaves the synchronizer");
      end
    join_none
  endtask

  task automatic assert_resets(input bit clk_side, input bit axi_side);
    fork
      if (clk_side) clk_reset(4);
      if (axi_side) axi_reset_now(4);
    join
  endtask

  // Offer one write as a master that shares axi_rst_n, as AXI4 requires. It
  // drops the write when the pin falls and offers none while the pin is low.
  task automatic write_unless_reset(input logic [7:0] addr, input logic [31:0] data, output bit answered);
    bit aw_fire;
    bit w_fire;
    bit b_fire;
    answered = 1'b0;
    axi_align();
    if (axi_rst_n !== 1'b1) return;
    s_axi_awaddr = addr;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_wvalid = 1'b1;

    // hand over address and data
    while (s_axi_awvalid || s_axi_wvalid) begin
      aw_fire = s_axi_awvalid && s_axi_awready === 1'b1;
      w_fire = s_axi_wvalid && s_axi_wready === 1'b1;
      axi_tick();
      if (axi_rst_n !== 1'b1) return;
      if (aw_fire) s_axi_awvalid = 1'b0;
      if (w_fire) s_axi_wvalid = 1'b0;
    end

    // take the response
    s_axi_bready = 1'b1;
    forever begin
      b_fire = s_axi_bvalid === 1'b1;
      if (b_fire && s_axi_bresp !== OKAY) fail($sformatf("write to 0x%02x answered %0d", addr, s_axi_bresp));
      axi_tick();
      if (b_fire) break;
      if (axi_rst_n !== 1'b1) return;
    end
    s_axi_bready = 1'b0;
    answered = 1'b1;
  endtask

  // Offer a commit at cycle 8 and assert the resets at cycle 8 + delay, each for
  // its shortest time. With axi_rst_n alone, an earlier rst_n clears the copy,
  // so that STATUS bit 2 shows whether this commit was copied.
  task automatic commit_step(input int delay, input bit clk_side, input bit axi_side,
                             input bit follow, output bit copied);
    logic [31:0] data;
    bit answered;
    answered = 1'b0;
    if (axi_side && !clk_side) clk_reset(4);
    if (axi_side) reg_write(A_LOADING, cfg_word(0, 0));
    axi_align();
    fork
      begin
        repeat (8) @(negedge clk);
        if (axi_side) write_unless_reset(A_CTRL, CTRL_ENABLE | CTRL_COMMIT, answered);
        else reg_write(A_CTRL, CTRL_ENABLE | CTRL_COMMIT);
      end
      begin
        repeat (8 + delay) @(negedge clk);
        assert_resets(clk_side, axi_side);
      end
    join
    wait_cycles(40);
    wait_commit(400);

    // read the outcome
    reg_read(A_STATUS, data);
    copied = data[2];
    if (data[1:0] !== 0)
      fail($sformatf("STATUS reads 0x%08x after resets %0d cycles from the commit write", data, delay));
    if (clk_side && axi_side && copied)
      fail($sformatf("copy kept after both resets %0d cycles from the commit write", delay));
    if (!clk_side && answered && !copied)
      fail($sformatf("commit answered before axi_rst_n %0d cycles from its write was not copied", delay));
    if (axi_side) begin
      reg_expect(A_CTRL, 0, "after axi_rst_n across the commit");
      reg_expect(A_LOADING, LOADING_RESET, "after axi_rst_n across the commit");
    end else begin
      reg_expect(A_CTRL, CTRL_ENABLE, "after rst_n across the commit");
    end

    // commit again
    if (follow) begin
      reg_write(A_CTRL, CTRL_ENABLE | CTRL_COMMIT);
      wait_commit(400);
      reg_read(A_STATUS, data);
      if (!data[2]) fail($sformatf("commit after resets %0d cycles from the last one not copied", delay));
    end
  endtask

  // Set the framing error, write 1 to clear it at cycle 8 and assert the resets at
  // cycle 8 + delay. A later error and a later W1C must act as usual.
  task automatic framing_step(input int delay, input bit clk_side, input bit axi_side, output bit kept);
    int tag;
    logic [31:0] data;
    bit answered;
    answered = 1'b0;
    send_pulse(0, ECHO_EARLY, 1, -1, 0, tag);
    wait_sent(tag);
    wait_cycles(10);
    reg_read(A_STATUS, data);
    if (!data[1]) fail("framing error not set by an early last");
    axi_align();
    fork
      begin
        repeat (8) @(negedge clk);
        if (axi_side) write_unless_reset(A_STATUS, ST_FRAMING, answered);
        else clear_framing();
      end
      begin
        repeat (8 + delay) @(negedge clk);
        assert_resets(clk_side, axi_side);
      end
    join
    wait_cycles(20);

    // read the flag
    reg_read(A_STATUS, data);
    kept = data[1];
    if (clk_side && data !== 0)
      fail($sformatf("STATUS reads 0x%08x after rst_n %0d cycles from the W1C", data, delay));
    if (!clk_side && answered && kept)
      fail($sformatf("W1C answered before axi_rst_n %0d cycles from its write left the flag set", delay));

    // set and clear it again
    send_pulse(0, ECHO_EARLY, 1, -1, 0, tag);
    wait_sent(tag);
    wait_cycles(10);
    reg_read(A_STATUS, data);
    if (!data[1]) fail($sformatf("framing error after resets %0d cycles from the W1C not set", delay));
    clear_framing();
    reg_read(A_STATUS, data);
    if (data[1]) fail($sformatf("W1C after resets %0d cycles from the last one did not clear", delay));
  endtask

  // Compare the first 64 cells of window 0 on configuration k, then end the line with rst_n.
  task automatic check_first_block(input int k);
    int unsigned start;
    line_mask = 1 << k;
    send_pulses(0, 3);
    start = cycle;
    while (mon_cell < 64) begin
      @(negedge clk);
      if (cycle - start > 12000) fail($sformatf("no line on configuration %0d", k));
    end
    $display("[%0d] first 64 cells of window 0 match configuration %0d", cycle, k);
    clk_reset(4);
  endtask

  task automatic run_resets();
    int tag;
    logic [31:0] data;
    int outcome [$];
    int delay;
    int boundary;
    bit copied;
    bit kept;
    string sides [3] = '{"rst_n", "axi_rst_n", "both resets"};
    load_case("scene", 7, 3);
    watchdog_limit = 200_000;
    start_up();
    program_cfg(0);
    line_mask = 1 << 0;
    send_pulses(0, 3);
    wait_lines(1);
    wait_cycles(8);
    check_line_registers(0);

    // rst_n alone in mid-line and mid-pulse
    send_pulses(3, 1);
    send_pulse(4, ECHO_GOOD, 0, -1, 80, tag);
    wait_cell(1, 100);
    if (!echo_busy) fail("bench expected a pulse in flight");
    $display("[%0d] rst_n in mid-line and mid-pulse", cycle);
    clk_reset(random_range(4, 8));
    send_pulses(0, 3);
    expect_status(0, "after rst_n");
    reg_expect(A_LINE_CYCLES, 0, "after rst_n");
    reg_expect(A_TRAIN_CYCLES, 0, "after rst_n");
    reg_expect(A_CTRL, CTRL_ENABLE, "after rst_n");
    expect_cfg_regs(0, "after rst_n");
    reg_write(A_CTRL, CTRL_ENABLE | CTRL_COMMIT);
    wait_commit(400);

    // axi_rst_n alone in mid-line, then a write and a read at once
    wait_cell(1, 50);
    $display("[%0d] axi_rst_n in mid-line", cycle);
    axi_reset(random_range(4, 6));
    fork
      reg_write(A_LOADING, 32'h0000_0123);
      reg_expect(A_LOADING, LOADING_RESET, "when read with the first write after axi_rst_n");
    join
    reg_write(A_LOADING, LOADING_RESET);
    expect_reset_regs("after axi_rst_n");
    expect_status(ST_BUSY | ST_VALID, "after axi_rst_n");
    wait_lines(2);

    // minimum resets from random states
    mon_strict = 1'b0;
    expect_lines = 1'b0;
    write_cfg(0);
    for (int i = 0; i < 3 + N; i++) shadow[i] = cfg_word(0, i);
    reg_write(A_CTRL, CTRL_ENABLE | CTRL_COMMIT);
    wait_commit(40000);
    random_traffic(random_range(1000, 6000));
    $display("[%0d] rst_n for four cycles", cycle);
    @(negedge clk);
    clk_reset(4);
    expect_status(0, "after a short rst_n");
    reg_expect(A_LINE_CYCLES, 0, "after a short rst_n");
    reg_expect(A_TRAIN_CYCLES, 0, "after a short rst_n");
    reg_expect(A_CTRL, CTRL_ENABLE, "after a short rst_n");
    expect_shadow_regs("after a short rst_n");
    reg_write(A_CTRL, CTRL_ENABLE | CTRL_COMMIT);
    wait_commit(400);
    random_traffic(random_range(1000, 6000));
    $display("[%0d] axi_rst_n for four cycles", cycle);
    axi_reset(4);
    expect_reset_regs("after a short axi_rst_n");
    reg_read(A_STATUS, data);
    if (!data[2]) fail("STATUS.valid lost by axi_rst_n");
    write_cfg(1);
    for (int i = 0; i < 3 + N; i++) shadow[i] = cfg_word(1, i);
    random_traffic(random_range(1000, 6000));
    $display("[%0d] both resets for four cycles", cycle);
    axi_align();
    fork
      clk_reset(4);
      axi_reset(4);
    join
    mon_strict = 1'b1;
    expect_lines = 1'b1;
    det_ready_pct = 100;
    expect_status(0, "after both resets");
    reg_expect(A_LINE_CYCLES, 0, "after both resets");
    reg_expect(A_TRAIN_CYCLES, 0, "after both resets");
    expect_reset_regs("after both resets");

    // rst_n in every cycle of the commit handshake
    $display("[%0d] rst_n swept across the commit handshake", cycle);
    write_cfg(1);
    for (delay = -6; delay <= 24; delay++) begin
      commit_step(delay, 1'b1, 1'b0, 1'b1, copied);
      outcome.push_back(copied);
      if (outcome.size() > 1 && copied && !outcome[outcome.size() - 2])
        fail($sformatf("rst_n %0d cycles from the commit write kept a copy that an earlier one lost", delay));
      if (copied) boundary = delay;
    end
    $display("[%0d] copies kept after each rst_n: %s", cycle, bits(outcome));
    if (outcome[0] != 1) fail("a commit pending through rst_n was not copied");
    if (outcome[outcome.size() - 1] != 0) fail("rst_n after the commit did not clear the copy");

    // a line on the last copy kept through rst_n
    // Repeat that step without the later commit, so that the line runs on the copy taken after the reset.
    $display("[%0d] rst_n at offset %0d again, then a line on the copy", cycle, boundary);
    commit_step(boundary, 1'b1, 1'b0, 1'b0, copied);
    if (!copied) fail("repeated rst_n lost the copy");
    line_mask = 1 << 1;
    send_pulses(0, 3, 10);
    wait_lines(3);

    // axi_rst_n in every cycle of the commit handshake
    $display("[%0d] axi_rst_n swept across the commit handshake", cycle);
    outcome.delete();
    boundary = 25;
    for (delay = -6; delay <= 24; delay++) begin
      commit_step(delay, 1'b0, 1'b1, 1'b1, copied);
      outcome.push_back(copied);
      if (outcome.size() > 1 && !copied && outcome[outcome.size() - 2])
        fail($sformatf("axi_rst_n %0d cycles from the commit write withdrew a commit that an earlier one let through", delay));
      if (copied && delay < boundary) boundary = delay;
    end
    $display("[%0d] copies taken before each axi_rst_n: %s", cycle, bits(outcome));
    if (outcome[0] != 0) fail("a commit copied although axi_rst_n fell before its write");
    if (outcome[outcome.size() - 1] != 1) fail("axi_rst_n after the copy cleared it");

    // the first copy taken before axi_rst_n, on the start of a line
    $display("[%0d] axi_rst_n at offset %0d again, then a line on the copy", cycle, boundary);
    write_cfg(0);
    commit_step(boundary, 1'b0, 1'b1, 1'b0, copied);
    if (!copied) fail("repeated axi_rst_n withdrew the commit");
    check_first_block(0);

    // both resets in every cycle of the commit handshake
    $display("[%0d] both resets swept across the commit handshake", cycle);
    outcome.delete();
    for (delay = -6; delay <= 24; delay++) begin
      commit_step(delay, 1'b1, 1'b1, 1'b1, copied);
      outcome.push_back(copied);
    end
    $display("[%0d] copies kept after both resets: %s", cycle, bits(outcome));

    // each reset in every cycle of the framing clear
    for (int side = 0; side < 3; side++) begin
      $display("[%0d] %s swept across the framing clear", cycle, sides[side]);
      outcome.delete();
      for (delay = -6; delay <= 12; delay++) begin
        framing_step(delay, side != 1, side != 0, kept);
        outcome.push_back(kept);
        if (outcome.size() > 1 && kept && !outcome[outcome.size() - 2])
          fail($sformatf("%s %0d cycles from the W1C kept a flag that an earlier one let clear", sides[side], delay));
      end
      $display("[%0d] framing flags kept with %s: %s", cycle, sides[side], bits(outcome));
      if (side == 1 && outcome[0] != 1) fail("a W1C cleared the flag although axi_rst_n fell before its write");
      if (outcome[outcome.size() - 1] != 0) fail("the flag stayed set after a W1C and a later reset");
    end
  endtask

  task automatic run_axi();
    logic [31:0] data;
    logic [1:0] resp;
    int outcome [$];
    int tag;
    logic [7:0] unmapped [6] = '{8'h20, 8'h24, 8'h3C, 8'h70, 8'h80, 8'hFC};
    load_case("scene", 7, 3);
    watchdog_limit = 60_000;
    start_up();
    axi_resp_delay = 3;

    // reset values and ID
    expect_reset_regs("after reset");
    expect_status(0, "after reset");
    reg_expect(A_LINE_CYCLES, 0, "after reset");
    reg_expect(A_TRAIN_CYCLES, 0, "after reset");

    // unmapped and read-only
    foreach (unmapped[i]) begin
      reg_read(unmapped[i], data, SLVERR);
      if (data !== 0) fail($sformatf("unmapped 0x%02x reads 0x%08x", unmapped[i], data));
      reg_write(unmapped[i], 32'hFFFF_FFFF, SLVERR);
    end
    reg_write(A_ID, 32'h0, SLVERR);
    reg_write(A_LINE_CYCLES, 32'hFFFF_FFFF, SLVERR);
    reg_write(A_TRAIN_CYCLES, 32'hFFFF_FFFF, SLVERR);
    expect_reset_regs("after refused writes");
    reg_expect(A_LINE_CYCLES, 0, "after a refused write");
    reg_expect(A_TRAIN_CYCLES, 0, "after a refused write");

    // field widths
    $display("[%0d] field widths and byte strobes", cycle);
    reg_write(A_LOADING, 32'hFFFF_FFFF);
    reg_expect(A_LOADING, 32'h0003_FFFF);
    reg_write(A_OUT_SHIFT, 32'hFFFF_FFFF);
    reg_expect(A_OUT_SHIFT, 32'h0000_003F);
    reg_write(A_BLOCK, 32'hFFFF_F0FF);
    reg_expect(A_BLOCK, 32'h0000_1001);
    reg_write(A_BLOCK, 32'h0000_1100, SLVERR);
    reg_write(A_BLOCK, 32'h0000_1F00, SLVERR);
    reg_write(A_BLOCK, 32'hFFFF_FFFF, SLVERR);
    reg_expect(A_BLOCK, 32'h0000_1001, "after refused guard values");
    reg_write(A_BLOCK, 32'h0000_0000);
    reg_expect(A_BLOCK, 32'h0000_0000);
    for (int i = 0; i < N; i++) reg_write(A_STEER + 8'(4 * i), 32'h0101_0101 * (i + 1) ^ 32'hA5C3_5A3C);
    for (int i = 0; i < N; i++) reg_expect(A_STEER + 8'(4 * i), 32'h0101_0101 * (i + 1) ^ 32'hA5C3_5A3C);
    reg_write(A_CTRL, 32'hFFFF_FFFC);
    reg_expect(A_CTRL, 0);

    // byte strobes
    reg_write(A_LOADING, 0);
    reg_write(A_LOADING, 32'hA5A5_A5A5, OKAY, 4'b0001);
    reg_expect(A_LOADING, 32'h0000_00A5);
    reg_write(A_LOADING, 32'h5A5A_5A5A, OKAY, 4'b0010);
    reg_expect(A_LOADING, 32'h0000_5AA5);
    reg_write(A_LOADING, 32'hFFFF_FFFF, OKAY, 4'b1100);
    reg_expect(A_LOADING, 32'h0003_5AA5);
    reg_write(A_STEER + 8'd20, 32'h0);
    reg_write(A_STEER + 8'd20, 32'h1122_3344, OKAY, 4'b1010);
    reg_expect(A_STEER + 8'd20, 32'h1100_3300);
    reg_write(A_STEER + 8'd20, 32'hFFFF_FFFF, OKAY, 4'b0101);
    reg_expect(A_STEER + 8'd20, 32'h11FF_33FF);
    reg_write(A_STEER + 8'd20, 32'h0, OKAY, 4'b0000);
    reg_expect(A_STEER + 8'd20, 32'h11FF_33FF);
    reg_write(A_OUT_SHIFT, 32'h0000_0015, OKAY, 4'b1110);
    reg_expect(A_OUT_SHIFT, 32'h0000_003F);
    reg_write(A_BLOCK, 32'h0000_0A00, OKAY, 4'b0010);
    reg_expect(A_BLOCK, 32'h0000_0A00);
    reg_write(A_BLOCK, 32'h0000_1101, SLVERR, 4'b0010);
    reg_expect(A_BLOCK, 32'h0000_0A00, "after a refused strobed guard");
    reg_write(A_CTRL, CTRL_ENABLE | CTRL_COMMIT, OKAY, 4'b0000);
    reg_expect(A_CTRL, 0, "after a write with no strobe");

    // address and data in either order
    axi_write(A_STEER + 8'd8, 32'hCAFE_0001, 4'hF, resp, 0, 3);
    if (resp !== OKAY) fail("write with data after address refused");
    reg_expect(A_STEER + 8'd8, 32'hCAFE_0001);
    axi_write(A_STEER + 8'd8, 32'hCAFE_0002, 4'hF, resp, 4, 0);
    if (resp !== OKAY) fail("write with address after data refused");
    reg_expect(A_STEER + 8'd8, 32'hCAFE_0002);

    // a second request offered while the first response is held
    $display("[%0d] requests offered behind a held response", cycle);
    axi_resp_delay = 0;
    axi_back_to_back(A_STEER + 8'd12, 32'h600D_0001, A_STEER + 8'd16, 32'h600D_0002);
    reg_expect(A_STEER + 8'd12, 32'h600D_0001, "after a write queued behind a response");
    reg_expect(A_STEER + 8'd16, 32'h600D_0002, "after a write queued behind a response");
    axi_back_to_back(A_BLOCK, 32'h0000_1300, A_OUT_SHIFT, 32'h0000_0007, SLVERR);
    reg_expect(A_OUT_SHIFT, 32'h0000_0007, "after a write queued behind a refusal");
    reg_write(A_OUT_SHIFT, 32'h0000_003F);
    axi_reads_back_to_back(A_STEER + 8'd12, 32'h600D_0001, A_ID, ID_RESET);
    axi_reads_back_to_back(8'h30, 32'h0, A_STEER + 8'd16, 32'h600D_0002, SLVERR);
    axi_resp_delay = 3;

    // read and write of one register together
    $display("[%0d] read and write together", cycle);
    axi_resp_delay = 0;
    fork
      reg_write(A_STEER + 8'd8, 32'hBEEF_0003);
      reg_expect(A_STEER + 8'd8, 32'hCAFE_0002, "when read with its write");
    join
    reg_expect(A_STEER + 8'd8, 32'hBEEF_0003);
    fork
      reg_write(A_OUT_SHIFT, 32'h0000_0021);
      reg_expect(A_OUT_SHIFT, 32'h0000_003F, "when read with its write");
    join
    reg_expect(A_OUT_SHIFT, 32'h0000_0021);

    // a commit held pending by rst_n
    $display("[%0d] commit pending while rst_n is held", cycle);
    write_cfg(0);
    rst_n = 1'b0;
    wait_cycles(6);
    reg_write(A_CTRL, CTRL_ENABLE | CTRL_COMMIT);
    reg_expect(A_CTRL, CTRL_ENABLE | CTRL_COMMIT, "while rst_n is held");
    reg_write(A_LOADING, 32'h0000_0777, SLVERR);
    reg_write(A_BLOCK, 32'h0000_0001, SLVERR);
    reg_write(A_OUT_SHIFT, 32'h0000_0001, SLVERR);
    reg_write(A_STEER + 8'd44, 32'h0, SLVERR);
    expect_cfg_regs(0, "after writes refused while commit is set");
    reg_write(A_CTRL, CTRL_ENABLE);
    reg_expect(A_CTRL, CTRL_ENABLE, "after the commit is withdrawn");
    reg_write(A_LOADING, 32'h0000_0777);
    reg_expect(A_LOADING, 32'h0000_0777);
    reg_write(A_LOADING, cfg_word(0, 0));
    reg_write(A_CTRL, CTRL_ENABLE | CTRL_COMMIT);
    wait_cycles(20);
    reg_expect(A_CTRL, CTRL_ENABLE | CTRL_COMMIT, "while rst_n is held");

    // The copy lands while a refused write waits for its response, which must stay SLVERR.
    axi_resp_hold = 30;
    fork
      reg_write(A_STEER + 8'd44, 32'h0, SLVERR);
      begin
        automatic int unsigned start = axi_write_cycle;
        while (axi_write_cycle == start) @(negedge clk);
        rst_n = 1'b1;
      end
    join
    axi_resp_hold = -1;
    wait_commit(400);
    expect_status(ST_VALID, "after the copy");
    reg_write(A_STATUS, ST_BUSY | ST_VALID);
    expect_status(ST_VALID, "after a write of STATUS bits that are not W1C");

    // CTRL written as the commit is copied
    $display("[%0d] CTRL written around the copy", cycle);
    for (int gap = 0; gap <= 8; gap++) begin
      for (int enable = 0; enable <= 1; enable++) begin
        reg_write(A_CTRL, CTRL_COMMIT | (enable ? 32'h0 : CTRL_ENABLE));
        repeat (gap) axi_tick();
        reg_write(A_CTRL, enable);
        wait_commit(400);
        reg_expect(A_CTRL, enable, $sformatf("after a CTRL write %0d cycles after the commit", gap));
      end
    end

    // W1C of the framing error around a new error
    $display("[%0d] framing errors swept across the W1C", cycle);
    for (int delay = -6; delay <= 16; delay++) begin
      send_pulse(0, ECHO_EARLY, 1, -1, 0, tag);
      wait_sent(tag);
      wait_cycles(10);
      reg_read(A_STATUS, data);
      if (!data[1]) fail("framing error not set by an early last");
      axi_align();
      fork
        begin
          repeat (8) @(negedge clk);
          reg_write(A_STATUS, ST_FRAMING);
        end
        begin
          repeat (8 + delay) @(negedge clk);
          send_pulse(0, ECHO_EARLY, 1, -1, 0, tag);
        end
      join
      wait_sent(tag);
      wait_cycles(20);
      reg_read(A_STATUS, data);
      outcome.push_back(data[1]);
      if (outcome.size() > 1 && !data[1] && outcome[outcome.size() - 2])
        fail($sformatf("framing error %0d cycles from the W1C was lost after a later one was kept", delay));
    end
    $display("[%0d] framing flags kept after each W1C: %s", cycle, bits(outcome));
    if (outcome[0] != 0) fail("W1C did not clear an earlier framing error");
    if (outcome[outcome.size() - 1] != 1) fail("a framing error after the W1C was lost");

    // read of STATUS with its W1C
    fork
      reg_write(A_STATUS, ST_FRAMING);
      reg_expect(A_STATUS, ST_FRAMING | ST_VALID, "when read with its W1C");
    join
    expect_status(ST_VALID, "after the W1C");
    reg_expect(A_ID, ID_RESET, "at the end");
  endtask

  task automatic run_clutter();
    load_case("clutter", 5, 1);
    watchdog_limit = 100_000;
    start_up();
    program_cfg(0);
    line_mask = 1 << 0;
    send_pulses(0, 5);
  endtask

  task automatic run_quiet();
    load_case("quiet", 5, 1);
    watchdog_limit = 100_000;
    start_up();
    program_cfg(0);
    line_mask = 1 << 0;
    send_pulses(0, 5);
  endtask

  // Hold the first line open for 2^25 cycles, so that LINE_CYCLES needs bit 25.
  // It takes minutes, so it is run by hand and is not listed in design.json.
  task automatic run_long_line();
    load_case("scene", 7, 3);
    watchdog_limit = (1 << 25) + 100_000;
    start_up();
    program_cfg(0);
    line_mask = 1 << 0;
    hold_line = 0;
    hold_cell = 150;
    hold_length = 1 << 25;
    send_pulses(0, 3);

    // report progress while m_det_ready is held
    while (lines_done < 1) begin
      @(negedge clk);
      if (cycle % (1 << 22) == 0) $display("[%0d] line 1 held at cell %0d", cycle, mon_cell);
    end
    wait_cycles(8);
    check_line_registers(0);
  endtask

  // main
  initial begin : main
    string test;
    int seed;
    if (!$value$plusargs("test=%s", test)) test = "workload";
    if ($value$plusargs("seed=%d", seed)) rng = rng ^ (seed * 32'h9E37_79B9);
    if (rng == 0) rng = 1;
    for (int i = 0; i < 3 + N; i++) shadow[i] = 0;
    $display("test %s, period %0.3f ns", test, period_ns);
    case (test)
      "workload": run_workload();
      "small_blocks": run_small_blocks();
      "guard0": run_guard0();
      "det_stall": run_det_stall();
      "framing": run_framing();
      "commit": run_commit();
      "commit_backlog": run_commit_backlog();
      "resets": run_resets();
      "axi": run_axi();
      "clutter": run_clutter();
      "quiet": run_quiet();
      "long_line": run_long_line();
      default: fail({"unknown test ", test});
    endcase
    finish_run();
  end

endmodule
