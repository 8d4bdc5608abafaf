// Pulse slots and line control

module slot_ctrl
  import stap_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,

  input  logic       pulse_good,
  input  logic       frame_error,
  input  logic       line_end,
  input  logic       cfg_valid,
  input  logic       cfg_enable,
  input  logic       copy_wait,

  output logic [1:0] fill_slot,
  output logic       fill_free,
  output logic       next_free,

  output logic       line_start,
  output logic       line_active,
  output logic [1:0] line_slot [TAPS]
);

  logic [SLOTS-1:0] busy;
  logic [SLOTS-1:0] busy_next;
  logic [1:0]       good_count;
  logic             armed;
  logic [1:0]       armed_slot;
  logic             pending;
  logic [1:0]       pending_newest;
  logic [1:0]       run_newest;
  logic             barred;

  logic [1:0]       run_slot [TAPS];
  logic [1:0]       pending_slot [TAPS];
  logic [SLOTS-1:0] run_mask;
  logic [SLOTS-1:0] pending_mask;
  logic [SLOTS-1:0] keep_mask;
  logic             startable;
  logic             drop;
  logic             ending;

  // slots of the running and the pending line
  always_comb begin
    run_mask = '0;
    pending_mask = '0;
    for (int t = 0; t < TAPS; t++) begin
      run_slot[t] = run_newest - 2'(t);
      pending_slot[t] = pending_newest - 2'(t);
      run_mask[run_slot[t]] = 1'b1;
      pending_mask[pending_slot[t]] = 1'b1;
    end
  end

  // start or drop a pending line while none runs and no copy waits
  assign startable = cfg_valid && cfg_enable;
  assign line_start = !line_active && pending && startable && !copy_wait;
  assign drop = !line_active && pending && !startable && !copy_wait;
  assign ending = line_active && line_end;

  line_fsm u_line_fsm (
    .clk   (clk),
    .rst_n (rst_n),
    .start (line_start),
    .finish(line_end),
    .active(line_active)
  );

  always_comb begin
    for (int t = 0; t < TAPS; t++) begin
      line_slot[t] = line_active ? run_slot[t] : pending_slot[t];
    end
  end

  // keep only the running line's slots on a framing error
  always_comb begin
    if (line_active && !line_end) begin
      keep_mask = run_mask;
    end else if (line_start) begin
      keep_mask = pending_mask;
    end else begin
      keep_mask = '0;
    end
  end

  // free and claim slots
  always_comb begin
    busy_next = busy;
    if (ending) begin
      if (barred) begin
        busy_next = busy_next & ~run_mask;
      end else begin
        busy_next[run_slot[TAPS-1]] = 1'b0;
      end
    end
    if (drop) begin
      busy_next[pending_slot[TAPS-1]] = 1'b0;
    end
    if (frame_error) begin
      busy_next = busy_next & keep_mask;
    end
    if (pulse_good) begin
      busy_next[fill_slot] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= '0;
      fill_slot <= '0;
    end else begin
      busy <= busy_next;
      if (pulse_good) begin
        fill_slot <= fill_slot + 2'd1;
      end
    end
  end

  assign fill_free = !busy[fill_slot];
  assign next_free = !busy[fill_slot + 2'd1];

  // count consecutive good pulses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      good_count <= '0;
    end else if (frame_error) begin
      good_count <= '0;
    end else if (pulse_good && good_count != 2'(TAPS)) begin
      good_count <= good_count + 2'd1;
    end
  end

  // make a line pending one cycle after its pulse
  // The delay lets the pulse's last write reach its SRAM before the
  // line's first training read can, so the two never share a cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else begin
      armed <= pulse_good && good_count >= 2'(TAPS - 1);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed_slot <= '0;
    end else if (pulse_good) begin
      armed_slot <= fill_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else if (frame_error) begin
      pending <= 1'b0;
    end else if (armed) begin
      pending <= 1'b1;
    end else if (line_start || drop) begin
      pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_newest <= '0;
    end else if (armed) begin
      pending_newest <= armed_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_newest <= '0;
    end else if (line_start) begin
      run_newest <= pending_newest;
    end
  end

  // bar the running line's pulses after a framing error
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      barred <= 1'b0;
    end else if (frame_error && keep_mask != '0) begin
      barred <= 1'b1;
    end else if (ending) begin
      barred <= 1'b0;
    end
  end

endmodule
