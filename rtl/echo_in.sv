// Echo input stream

module echo_in
  import stap_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        s_echo_valid,
  output logic        s_echo_ready,
  input  logic [31:0] s_echo_data,
  input  logic        s_echo_last,

  input  logic [1:0]  fill_slot,
  input  logic        fill_free,
  input  logic        next_free,
  output logic        pulse_good,
  output logic        frame_error,

  output logic        echo_wr,
  output logic [2:0]  echo_wr_sram,
  output logic [8:0]  echo_wr_cell,
  output logic        echo_wr_upper,
  output logic [31:0] echo_wr_data
);

  localparam logic [10:0] LAST_SAMPLE = 11'(CELLS * CHANNELS - 1);

  logic        in_valid;
  logic        in_ready;
  logic [31:0] in_data;
  logic        in_last;

  logic [10:0] count;
  logic [10:0] count_next;
  logic        dropping;
  logic        dropping_next;
  logic        take;
  logic        keep;
  logic        at_end;
  logic        ready_next;

  // land the stream in port registers
  always_ff @(posedge clk) begin
    in_data <= s_echo_data;
    in_last <= s_echo_last;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      in_valid <= s_echo_valid;
      in_ready <= s_echo_ready;
    end
  end

  // check the framing
  assign take = in_valid && in_ready;
  assign keep = take && !dropping;
  assign at_end = count == LAST_SAMPLE;
  assign pulse_good = keep && in_last && at_end;
  assign frame_error = keep && (in_last != at_end);

  always_comb begin
    count_next = count;
    dropping_next = dropping;
    if (take) begin
      if (dropping) begin
        dropping_next = !in_last;
      end else if (in_last || at_end) begin
        count_next = '0;
        dropping_next = !in_last;
      end else begin
        count_next = count + 11'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      dropping <= 1'b0;
    end else begin
      count <= count_next;
      dropping <= dropping_next;
    end
  end

  // hold off the stream when the next sample may lack a slot
  // The sample on the pins can be the 2048th, and a good pulse moves the
  // filling slot only after this register, so ready needs the next slot
  // free whenever a pulse can complete within the next two samples.
  assign ready_next = fill_free && (next_free || (!pulse_good && count_next != LAST_SAMPLE));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s_echo_ready <= 1'b0;
    end else begin
      s_echo_ready <= ready_next;
    end
  end

  // write the sample into the filling slot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      echo_wr <= 1'b0;
    end else begin
      echo_wr <= keep;
    end
  end

  always_ff @(posedge clk) begin
    if (keep) begin
      echo_wr_sram <= {fill_slot, count[1]};
      echo_wr_cell <= count[10:2];
      echo_wr_upper <= !count[0];
      echo_wr_data <= in_data;
    end
  end

endmodule
