// Line latency monitor

// The newest pulse of a line is taken as the last pulse completed before the
// line's first output. That holds only where every line starts as soon as its
// newest pulse is complete (bench runs workload and small_blocks).
module line_latency_monitor (
  input logic clk,
  input logic rst_n,
  input logic s_echo_valid,
  input logic s_echo_ready,
  input logic s_echo_last,
  input logic m_det_valid,
  input logic m_det_ready,
  input logic m_det_last
);

  int unsigned cycle = 0;
  int unsigned pulse_end = 0;
  bit pulse_seen = 1'b0;
  bit in_line = 1'b0;
  int unsigned line_pulse_end = 0;
  int unsigned line_first = 0;
  int lines = 0;
  int unsigned first_min = '1, first_max = 0, last_min = '1, last_max = 0;

  always @(posedge clk) begin
    int unsigned last;
    cycle <= cycle + 1;
    if (rst_n !== 1'b1) begin
      in_line = 1'b0;
      pulse_seen = 1'b0;
    end else begin
      // time the line's outputs from its newest pulse
      if (m_det_valid && m_det_ready) begin
        if (!in_line) begin
          in_line = 1'b1;
          if (!pulse_seen) begin
            $display("LOOP FAIL first_output: output at cycle %0d with no pulse completed before it", cycle);
          end
          line_pulse_end = pulse_end;
          line_first = cycle - line_pulse_end;
          if (line_first < first_min) first_min = line_first;
          if (line_first > first_max) first_max = line_first;
        end
        if (m_det_last) begin
          in_line = 1'b0;
          last = cycle - line_pulse_end;
          if (last < last_min) last_min = last;
          if (last > last_max) last_max = last;
          lines++;
          $display("LOOP line %0d: first output %0d, last output %0d cycles after the newest pulse",
                   lines, line_first, last);
        end
      end

      // stamp the end of each pulse
      if (s_echo_valid && s_echo_ready && s_echo_last) begin
        pulse_end = cycle;
        pulse_seen = 1'b1;
      end
    end
  end

  // report the figures
  final begin
    if (lines == 0) begin
      $display("LOOP first_output: 0 lines");
      $display("LOOP FAIL first_output: no line ended");
    end else begin
      $display("LOOP first_output: %0d lines, %0d to %0d cycles", lines, first_min, first_max);
      $display("LOOP last_output: %0d lines, %0d to %0d cycles", lines, last_min, last_max);
    end
  end

endmodule

bind stap line_latency_monitor u_line_latency_monitor (
  .clk, .rst_n, .s_echo_valid, .s_echo_ready, .s_echo_last, .m_det_valid, .m_det_ready, .m_det_last);

// Line start monitor
// Edges are counted as the line latency monitor counts them. A line starts at
// the edge that samples line_start, where line_active rises and LINE_CYCLES
// restarts. The newest pulse is the last good pulse to end ARMING or more edges
// before that, since a later one cannot make the line pending in time.
module line_start_monitor (
  input logic       clk,
  input logic       rst_n,
  input logic       s_echo_valid,
  input logic       s_echo_ready,
  input logic       s_echo_last,
  input logic       m_det_valid,
  input logic       m_det_ready,
  input logic       m_det_last,
  input logic       line_start,
  input logic       line_active,
  input logic       copy_wait,
  input logic [4:0] gc
);

  localparam int PULSE_SAMPLES = 2048;
  localparam int PERIOD = 18;
  localparam int ARMING = 3;

  int after_pulse = 3;
  int after_output = 2;
  initial begin
    void'($value$plusargs("start_after_pulse=%d", after_pulse));
    void'($value$plusargs("start_after_output=%d", after_output));
  end

  int unsigned cycle = 0;
  int samples = 0;
  int unsigned pulse_end [2];
  int pulses = 0;
  int unsigned output_end = 0;
  bit output_seen = 1'b0;
  int unsigned copy_edge = 0;
  bit copy_seen = 1'b0;
  int lines = 0;
  int by_pulse = 0, by_output = 0, by_commit = 0, misses = 0;
  bit phase_seen [PERIOD];

  always @(posedge clk) begin
    int unsigned newest, expected;
    bit by_last_output;
    string note;
    cycle <= cycle + 1;
    if (rst_n !== 1'b1) begin
      samples = 0;
      pulses = 0;
      output_seen = 1'b0;
      copy_seen = 1'b0;
    end else begin
      // check the start against the ports
      if (line_start) begin
        lines++;
        newest = pulses > 1 && pulse_end[0] + ARMING > cycle ? pulse_end[1] : pulse_end[0];
        expected = newest + after_pulse;
        by_last_output = output_seen && output_end + after_output > expected;
        if (by_last_output) expected = output_end + after_output;
        note = by_last_output ? "set by the last output" : "set by the newest pulse";
        phase_seen[gc % PERIOD] = 1'b1;
        if (pulses == 0) begin
          misses++;
          $display("LOOP FAIL line_start: line %0d starts at cycle %0d with no good pulse before it", lines, cycle);
        end else if (cycle == expected) begin
          if (by_last_output) by_output++;
          else by_pulse++;
        end else if (cycle == expected + 1 && copy_seen && copy_edge == expected) begin
          by_commit++;
          note = {note, ", one cycle behind a commit"};
        end else begin
          misses++;
          $display("LOOP FAIL line_start: line %0d starts at cycle %0d, expected %0d (%0s)",
                   lines, cycle, expected, note);
        end
        $display("LOOP start line %0d: cycle %0d, %0d after the newest pulse, %0s after the last output, gc %0d, %0s",
                 lines, cycle, cycle - newest,
                 output_seen ? $sformatf("%0d", cycle - output_end) : "none", gc, note);
      end

      // note the copy of a waiting commit
      if (copy_wait && !line_active) begin
        copy_edge = cycle;
        copy_seen = 1'b1;
      end

      // stamp the last output of each line
      if (m_det_valid && m_det_ready && m_det_last) begin
        output_end = cycle;
        output_seen = 1'b1;
      end

      // stamp the end of each good pulse
      if (s_echo_valid && s_echo_ready) begin
        samples++;
        if (s_echo_last) begin
          if (samples == PULSE_SAMPLES) begin
            pulse_end[1] = pulse_end[0];
            pulse_end[0] = cycle;
            pulses++;
          end
          samples = 0;
        end
      end
    end
  end

  // report the figures
  final begin
    int phases;
    phases = 0;
    foreach (phase_seen[p]) phases += phase_seen[p];
    if (lines == 0) begin
      $display("LOOP line_start: 0 lines");
      $display("LOOP FAIL line_start: no line started");
    end else begin
      $display("LOOP line_start: %0d lines, %0d at the newest pulse + %0d, %0d at the last output + %0d, %0d one cycle later behind a commit, %0d of %0d phases",
               lines, by_pulse, after_pulse, by_output, after_output, by_commit, phases, PERIOD);
    end
    if (misses > 0) $display("LOOP FAIL line_start: %0d failures, the first shown above", misses);
  end

endmodule

bind stap line_start_monitor u_line_start_monitor (
  .clk, .rst_n(core_rst_n), .s_echo_valid, .s_echo_ready, .s_echo_last, .m_det_valid, .m_det_ready,
  .m_det_last, .line_start, .line_active, .copy_wait, .gc(u_sched_ctrl.gc));
