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
