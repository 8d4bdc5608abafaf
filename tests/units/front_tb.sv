// Front end testbench

`timescale 1ns / 1ps

module front_tb;
  import stap_pkg::*;

  logic clk = 1'b0;
  always #5 clk = ~clk;

  logic rst_n = 1'b0;
  int unsigned now = 0;
  always @(posedge clk) now <= now + 1;

  // stream and unit wires
  logic        s_echo_valid = 1'b0;
  logic        s_echo_ready;
  logic [31:0] s_echo_data = '0;
  logic        s_echo_last = 1'b0;

  logic [1:0]  fill_slot;
  logic        fill_free;
  logic        next_free;
  logic        pulse_good;
  logic        frame_error;
  logic        echo_wr;
  logic [2:0]  echo_wr_sram;
  logic [8:0]  echo_wr_cell;
  logic        echo_wr_upper;
  logic [31:0] echo_wr_data;

  logic        cfg_valid = 1'b1;
  logic        cfg_enable = 1'b1;
  logic        copy_wait = 1'b0;
  logic        line_start;
  logic        line_active;
  logic        line_end;
  logic [1:0]  line_slot [TAPS];

  logic              train_req = 1'b0;
  logic [8:0]        train_cell = '0;
  logic [N*36-1:0]   train_x;
  logic              fx_req = 1'b0;
  logic [8:0]        fx_cell = '0;
  logic              fx_ack;
  logic [N*32-1:0]   fx_data;
  logic              fx_valid;

  logic        sram_men [ECHO_SRAMS];
  logic        sram_wen [ECHO_SRAMS];
  logic        sram_ren [ECHO_SRAMS];
  logic [8:0]  sram_addr [ECHO_SRAMS];
  logic [63:0] sram_din [ECHO_SRAMS];
  logic [63:0] sram_bm [ECHO_SRAMS];
  logic [63:0] sram_dout [ECHO_SRAMS];

  logic        y_valid = 1'b0;
  logic        y_ready;
  logic [31:0] y_data = '0;
  logic        y_last = 1'b0;
  logic        m_det_valid;
  logic        m_det_ready = 1'b1;
  logic [31:0] m_det_data;
  logic        m_det_last;

  logic        train_block_first = 1'b0;
  logic        train_block_last = 1'b0;
  logic        framing_clear = 1'b0;
  logic        stat_framing;
  logic [31:0] line_cycles;
  logic [31:0] train_cycles;

  echo_in u_echo_in (.*);

  slot_ctrl u_slot_ctrl (.*);

  feeder u_feeder (.*);

  for (genvar s = 0; s < ECHO_SRAMS; s++) begin : g_sram
    sram_512x64 u_sram (
      .clk (clk),
      .men (sram_men[s]),
      .wen (sram_wen[s]),
      .ren (sram_ren[s]),
      .addr(sram_addr[s]),
      .din (sram_din[s]),
      .bm  (sram_bm[s]),
      .dout(sram_dout[s])
    );
  end

  det_out u_det_out (.*);

  perf u_perf (.*);

  // test bookkeeping
  int    tests_passed = 0;
  int    tests_failed = 0;
  int    errors = 0;
  string test_name;

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      if (errors < 20) begin
        $display("  error at cycle %0d in %s: %s", now, test_name, what);
      end
    end
  endtask

  task automatic begin_test(input string name);
    test_name = name;
    errors = 0;
    $display("test %s", name);
    $fflush();
  endtask

  // stop a run that hangs
  initial begin
    #40ms;
    $display("  error: run timed out in %s at cycle %0d", test_name, now);
    $display("%0d passed, %0d failed", tests_passed, tests_failed + 1);
    $finish;
  end

  task automatic end_test();
    if (errors == 0) begin
      tests_passed++;
      $display("  PASS %s", test_name);
    end else begin
      tests_failed++;
      $display("  FAIL %s (%0d errors)", test_name, errors);
    end
  endtask

  // sample contents, decodable pulse id in the top of I
  function automatic logic [31:0] sample_of(input int id, input int n);
    logic [31:0] mix;
    mix = 32'(id) * 32'h9E3779B1 ^ 32'(n) * 32'h85EBCA77;
    return {6'(id), 10'(n >> 1), 1'(n), mix[22:8]};
  endfunction

  function automatic logic [35:0] train_of(input logic [31:0] raw);
    int i16;
    int q16;
    int i18;
    int q18;
    i16 = int'($signed(raw[31:16]));
    q16 = int'($signed(raw[15:0]));
    i18 = i16 >>> 3;
    q18 = -(q16 >>> 3);
    return {18'(i18), 18'(q18)};
  endfunction

  function automatic logic [N*32-1:0] fx_of(input int id0, input int range_cell);
    logic [N*32-1:0] value;
    for (int t = 0; t < TAPS; t++) begin
      for (int c = 0; c < CHANNELS; c++) begin
        value[32 * (CHANNELS * t + c) +: 32] = sample_of(id0 - t, CHANNELS * range_cell + c);
      end
    end
    return value;
  endfunction

  function automatic logic [N*36-1:0] train_vector_of(input int id0, input int range_cell);
    logic [N*32-1:0] raw;
    logic [N*36-1:0] value;
    raw = fx_of(id0, range_cell);
    for (int k = 0; k < N; k++) begin
      value[36 * k +: 36] = train_of(raw[32 * k +: 32]);
    end
    return value;
  endfunction

  // echo driver
  int accepted = 0;
  int writes = 0;
  int errors_seen = 0;
  int goods_seen = 0;

  always @(negedge clk) begin
    if (echo_wr) begin
      writes++;
    end
    if (frame_error) begin
      errors_seen++;
    end
    if (pulse_good) begin
      goods_seen++;
    end
  end

  task automatic send_range(input int id, input int first, input int count, input bit last_on_final);
    int n;
    n = first;
    while (n < first + count) begin
      @(negedge clk);
      if ($urandom_range(0, 15) == 0) begin
        s_echo_valid = 1'b0;
      end else begin
        s_echo_valid = 1'b1;
        s_echo_data = sample_of(id, n);
        s_echo_last = last_on_final && n == first + count - 1;
        #1;
        if (s_echo_ready && rst_n) begin
          n++;
          accepted++;
        end
      end
    end
  endtask

  task automatic send_good(input int id);
    send_range(id, 0, CELLS * CHANNELS, 1'b1);
  endtask

  task automatic idle_stream(input int cycles);
    @(negedge clk);
    s_echo_valid = 1'b0;
    s_echo_last = 1'b0;
    repeat (cycles) @(negedge clk);
  endtask

  // hold the stream busy in reset and check that nothing is accepted
  task automatic pulse_reset(input int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    s_echo_valid = 1'b1;
    repeat (cycles) begin
      @(negedge clk);
      check(!s_echo_ready, "s_echo_ready high during reset");
      check(!m_det_valid, "m_det_valid high during reset");
      check(!line_active, "line_active high during reset");
    end
    rst_n = 1'b1;
    s_echo_valid = 1'b0;
  endtask

  // line runner
  typedef struct {
    int unsigned     cycle;
    logic [N*32-1:0] value;
  } fx_expect_t;

  typedef struct {
    int unsigned     cycle;
    logic [N*36-1:0] value;
  } train_expect_t;

  fx_expect_t    fx_queue [$];
  train_expect_t train_queue [$];
  logic [N*36-1:0] train_held;
  bit            train_held_valid = 1'b0;

  int  line_hold = 300;
  int  lines [$];
  int  line_count = 0;
  bit  aborted;
  int unsigned start_cycle;
  int unsigned end_cycle;
  int  out_index = 0;
  int  out_line = 0;
  int unsigned probe_cycle = 0;

  task automatic tick();
    @(negedge clk);
    if (!rst_n) begin
      aborted = 1'b1;
    end
  endtask

  task automatic fx_burst(input int id0, input int first, input int count);
    int range_cell;
    range_cell = first;
    while (range_cell < first + count) begin
      tick();
      if (aborted) begin
        return;
      end
      fx_req = 1'b1;
      fx_cell = 9'(range_cell);
      #1;
      check(fx_ack, "filter read not acknowledged");
      if (fx_ack) begin
        fx_queue.push_back('{now + FX_LATENCY, fx_of(id0, range_cell)});
        range_cell++;
      end
    end
    tick();
    fx_req = 1'b0;
  endtask

  task automatic wait_reads();
    while (fx_queue.size() != 0 || train_queue.size() != 0) begin
      tick();
      if (aborted) begin
        return;
      end
    end
  endtask

  task automatic run_line();
    int id0;
    int range_cell;
    int gap;
    logic [N*32-1:0] first_read;

    aborted = 1'b0;
    start_cycle = now;
    line_count++;
    tick();
    if (aborted) begin
      return;
    end
    check(line_active, "line_active low after line_start");

    // read range_cell 0 to learn the taps
    fx_req = 1'b1;
    fx_cell = '0;
    #1;
    check(fx_ack, "first filter read not acknowledged");
    probe_cycle = now + FX_LATENCY;
    tick();
    fx_req = 1'b0;
    tick();
    tick();
    if (aborted) begin
      return;
    end
    #2;
    check(fx_valid, "fx_valid missing three cycles after fx_ack");
    first_read = fx_data;
    id0 = int'(first_read[31:26]);
    lines.push_back(id0);
    $display("  line %0d started at cycle %0d on pulses %0d, %0d, %0d", line_count, start_cycle,
             id0, (id0 + 63) % 64, (id0 + 62) % 64);
    check(first_read == fx_of(id0, 0), "snapshot at range_cell 0 is not three consecutive pulses");

    // training and filter read in one cycle, then training reads with filter reads between
    for (int round = 0; round < 6; round++) begin
      tick();
      if (aborted) begin
        return;
      end
      range_cell = $urandom_range(0, CELLS - 1);
      train_req = 1'b1;
      train_cell = 9'(range_cell);
      train_queue.push_back('{now + FEED_LATENCY, train_vector_of(id0, range_cell)});
      fx_req = round % 2 == 0;
      fx_cell = 9'($urandom_range(0, CELLS - 1));
      #1;
      check(!fx_ack, "filter read acknowledged against a training read");
      tick();
      train_req = 1'b0;
      if (round % 2 == 0) begin
        #1;
        check(fx_ack, "filter read not acknowledged one cycle after the training read");
        fx_queue.push_back('{now + FX_LATENCY, fx_of(id0, int'(fx_cell))});
        tick();
        fx_req = 1'b0;
      end
      fx_burst(id0, $urandom_range(0, CELLS - 8), 5);
      gap = $urandom_range(4, 12);
      repeat (gap) tick();
    end
    wait_reads();

    // time two training blocks
    tick();
    train_block_first = 1'b1;
    tick();
    train_block_first = 1'b0;
    repeat (98) tick();
    train_block_last = 1'b1;
    tick();
    train_block_last = 1'b0;
    train_block_first = 1'b1;
    tick();
    train_block_first = 1'b0;
    repeat (148) tick();
    train_block_last = 1'b1;
    tick();
    train_block_last = 1'b0;
    if (aborted) begin
      return;
    end

    // hold the line while the stream goes on
    repeat (line_hold) tick();
    if (aborted) begin
      return;
    end

    // read the whole line back before it ends
    fx_burst(id0, 0, CELLS);
    wait_reads();
    if (aborted) begin
      return;
    end

    // send the outputs
    out_index = 0;
    out_line = line_count;
    for (int i = 0; i < CELLS; ) begin
      tick();
      if (aborted) begin
        y_valid = 1'b0;
        return;
      end
      if ($urandom_range(0, 7) == 0) begin
        y_valid = 1'b0;
      end else begin
        y_valid = 1'b1;
        y_data = {16'(line_count), 16'(i)};
        y_last = i == CELLS - 1;
        if (y_ready) begin
          i++;
        end
      end
    end
    tick();
    y_valid = 1'b0;
    while (line_active && !aborted) begin
      tick();
    end
    if (aborted) begin
      return;
    end
    check(out_index == CELLS, "line ended before its last output");
    check(line_cycles == end_cycle - start_cycle, $sformatf("LINE_CYCLES %0d, expected %0d", line_cycles,
                                                             end_cycle - start_cycle));
    check(train_cycles == 149, $sformatf("TRAIN_CYCLES %0d, expected 149", train_cycles));
  endtask

  initial begin : runner
    forever begin
      @(negedge clk);
      #3;
      while (rst_n && line_start) begin
        run_line();
        fx_req = 1'b0;
        train_req = 1'b0;
        y_valid = 1'b0;
        train_block_first = 1'b0;
        train_block_last = 1'b0;
        #3;
      end
    end
  end

  // read monitor
  always @(negedge clk) begin
    #2;
    if (!rst_n) begin
      fx_queue.delete();
      train_queue.delete();
      train_held_valid = 1'b0;
    end else begin
      if (fx_queue.size() != 0 && fx_queue[0].cycle == now) begin
        check(fx_valid, "fx_valid missing");
        check(fx_data == fx_queue[0].value, "fx_data wrong");
        void'(fx_queue.pop_front());
      end else if (now != probe_cycle) begin
        check(!fx_valid, "fx_valid without a read");
      end
      if (train_queue.size() != 0 && train_queue[0].cycle == now) begin
        check(train_x == train_queue[0].value, "train_x wrong at FEED_LATENCY");
        train_held = train_queue[0].value;
        train_held_valid = 1'b1;
        void'(train_queue.pop_front());
      end else if (train_held_valid) begin
        check(train_x == train_held, "train_x not held");
      end
    end
  end

  // detector back-pressure and output monitor
  int  stall_left = 0;
  bit  pending_valid = 1'b0;
  logic [32:0] pending_beat;

  always @(negedge clk) begin
    if (stall_left > 0) begin
      stall_left--;
      m_det_ready = 1'b0;
    end else if ($urandom_range(0, 299) == 0) begin
      stall_left = $urandom_range(20, 60);
      m_det_ready = 1'b0;
    end else begin
      m_det_ready = $urandom_range(0, 2) != 0;
    end
    #1;
    if (!rst_n) begin
      pending_valid = 1'b0;
    end else begin
      if (pending_valid) begin
        check(m_det_valid && {m_det_last, m_det_data} == pending_beat, "m_det output changed before transfer");
      end
      if (m_det_valid && m_det_ready) begin
        check(m_det_data == {16'(out_line), 16'(out_index)}, "m_det_data out of order");
        check(m_det_last == (out_index == CELLS - 1), "m_det_last misplaced");
        check(line_end == m_det_last, "line_end not with the last transfer");
        if (line_end) begin
          end_cycle = now;
        end
        out_index++;
        pending_valid = 1'b0;
      end else begin
        check(!line_end, "line_end without a transfer");
        pending_valid = m_det_valid;
        pending_beat = {m_det_last, m_det_data};
      end
    end
  end

  // scenario steps
  task automatic start_scenario(input string name);
    begin_test(name);
    lines.delete();
    line_count = 0;
    pulse_reset(4);
    accepted = 0;
    writes = 0;
    errors_seen = 0;
    goods_seen = 0;
  endtask

  task automatic wait_lines_done(input int timeout);
    int waited;
    waited = 0;
    idle_stream(4);
    while ((line_active || line_start || u_slot_ctrl.pending || u_slot_ctrl.armed) && waited < timeout) begin
      @(negedge clk);
      waited++;
    end
    check(waited < timeout, "lines did not finish");
    repeat (8) @(negedge clk);
  endtask

  task automatic expect_lines(input int expected [$]);
    check(lines.size() == expected.size(), $sformatf("%0d lines ran, expected %0d", lines.size(), expected.size()));
    for (int i = 0; i < expected.size() && i < lines.size(); i++) begin
      check(lines[i] == expected[i] % 64, $sformatf("line %0d on pulse %0d, expected %0d", i, lines[i], expected[i]));
    end
  endtask

  initial begin
    int expected [$];

    repeat (3) @(negedge clk);

    start_scenario("good pulses start a line each");
    for (int id = 1; id <= 5; id++) begin
      send_good(id);
    end
    wait_lines_done(200000);
    expected = '{3, 4, 5};
    expect_lines(expected);
    check(errors_seen == 0, "framing error on good pulses");
    check(!stat_framing, "framing flag set on good pulses");
    check(writes == 5 * 2048, $sformatf("%0d writes, expected %0d", writes, 5 * 2048));
    end_test();

    start_scenario("early last discards the pulse");
    send_good(1);
    send_good(2);
    send_range(3, 0, 1000, 1'b1);
    send_good(4);
    send_range(5, 0, 1, 1'b1);
    send_good(6);
    send_good(7);
    send_good(8);
    wait_lines_done(200000);
    expected = '{8};
    expect_lines(expected);
    check(errors_seen == 2, $sformatf("%0d framing errors, expected 2", errors_seen));
    check(stat_framing, "framing flag not set");
    end_test();

    start_scenario("missing last drops samples to the next last");
    send_good(1);
    send_good(2);
    send_range(3, 0, 2048 + 100, 1'b1);
    send_good(4);
    send_good(5);
    send_good(6);
    wait_lines_done(200000);
    expected = '{6};
    expect_lines(expected);
    check(errors_seen == 1, $sformatf("%0d framing errors, expected 1", errors_seen));
    check(writes == 6 * 2048, $sformatf("%0d writes, expected %0d", writes, 6 * 2048));
    end_test();

    start_scenario("rst_n in mid-pulse and mid-line");
    send_good(1);
    send_good(2);
    send_good(3);
    send_range(4, 0, 700, 1'b0);
    pulse_reset(4);
    check(!stat_framing && line_cycles == 0, "status not cleared by rst_n");
    send_range(4, 700, 2048 - 700, 1'b1);
    idle_stream(3);
    check(stat_framing, "rest of the interrupted pulse was not a framing error");
    send_good(5);
    send_good(6);
    send_good(7);
    wait_lines_done(200000);
    expected = '{3, 7};
    expect_lines(expected);
    end_test();

    start_scenario("framing error while a line runs keeps its slots");
    line_hold = 9000;
    send_good(1);
    send_good(2);
    send_good(3);
    send_range(4, 0, 300, 1'b1);
    send_good(5);
    check(line_active && lines.size() == 1, "line of pulses 1 to 3 not running");
    send_good(6);
    send_good(7);
    wait_lines_done(400000);
    expected = '{3, 7};
    expect_lines(expected);
    line_hold = 300;
    end_test();

    start_scenario("slot rotation over many lines");
    for (int id = 1; id <= 12; id++) begin
      line_hold = $urandom_range(50, 3000);
      send_good(id);
    end
    wait_lines_done(400000);
    expected = '{3, 4, 5, 6, 7, 8, 9, 10, 11, 12};
    expect_lines(expected);
    line_hold = 300;
    end_test();

    start_scenario("pending lines are dropped while disabled");
    cfg_enable = 1'b0;
    for (int id = 1; id <= 4; id++) begin
      send_good(id);
    end
    idle_stream(20);
    check(lines.size() == 0, "line started while disabled");
    cfg_enable = 1'b1;
    send_good(5);
    send_good(6);
    wait_lines_done(200000);
    expected = '{5, 6};
    expect_lines(expected);
    end_test();

    start_scenario("a waiting copy holds the pending line");
    copy_wait = 1'b1;
    for (int id = 1; id <= 3; id++) begin
      send_good(id);
    end
    idle_stream(50);
    check(lines.size() == 0 && !line_active, "line started while a copy waits");
    check(u_slot_ctrl.pending, "pending line dropped while a copy waits");
    cfg_enable = 1'b0;
    idle_stream(20);
    check(u_slot_ctrl.pending, "pending line dropped while disabled and a copy waits");

    // take the copy, which enables the core
    cfg_enable = 1'b1;
    copy_wait = 1'b0;
    #1;
    check(line_start, "line did not start in the cycle after the copy");
    wait_lines_done(200000);

    // hold the next line behind a copy that waits for the running one
    line_hold = 9000;
    send_good(4);
    idle_stream(50);
    check(line_active && lines.size() == 2, "line of pulses 2 to 4 not running");
    copy_wait = 1'b1;
    send_good(5);
    while (line_active) begin
      @(negedge clk);
    end
    idle_stream(20);
    check(!line_active && u_slot_ctrl.pending && lines.size() == 2, "line of pulse 5 not held behind the copy");
    copy_wait = 1'b0;
    #1;
    check(line_start, "line of pulse 5 did not start in the cycle after the copy");
    wait_lines_done(400000);
    line_hold = 300;
    expected = '{3, 4, 5};
    expect_lines(expected);
    end_test();

    $display("%0d passed, %0d failed", tests_passed, tests_failed);
    $finish;
  end

endmodule
