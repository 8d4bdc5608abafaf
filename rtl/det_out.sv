// Detector output stream

module det_out (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        y_valid,
  output logic        y_ready,
  input  logic [31:0] y_data,
  input  logic        y_last,

  output logic        m_det_valid,
  input  logic        m_det_ready,
  output logic [31:0] m_det_data,
  output logic        m_det_last,

  output logic        line_end
);

  logic        skid_valid;
  logic [31:0] skid_data;
  logic        skid_last;
  logic        take_in;
  logic        take_out;
  logic        load_main;
  logic        load_skid;
  logic        main_valid_next;
  logic        skid_valid_next;

  assign take_in = y_valid && y_ready;
  assign take_out = m_det_valid && m_det_ready;

  // steer the input to the port register or the skid register
  assign load_main = !m_det_valid || take_out;
  assign load_skid = take_in && !load_main;

  always_comb begin
    main_valid_next = m_det_valid;
    skid_valid_next = skid_valid;
    if (load_main) begin
      main_valid_next = skid_valid || take_in;
      skid_valid_next = 1'b0;
    end else if (load_skid) begin
      skid_valid_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_det_valid <= 1'b0;
      skid_valid <= 1'b0;
      y_ready <= 1'b0;
      line_end <= 1'b0;
    end else begin
      m_det_valid <= main_valid_next;
      skid_valid <= skid_valid_next;
      y_ready <= !skid_valid_next;
      line_end <= take_out && m_det_last;
    end
  end

  always_ff @(posedge clk) begin
    if (load_main && skid_valid) begin
      m_det_data <= skid_data;
    end else if (load_main && take_in) begin
      m_det_data <= y_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_det_last <= 1'b0;
    end else if (load_main && skid_valid) begin
      m_det_last <= skid_last;
    end else if (load_main && take_in) begin
      m_det_last <= y_last;
    end
  end

  always_ff @(posedge clk) begin
    if (load_skid) begin
      skid_data <= y_data;
      skid_last <= y_last;
    end
  end

endmodule
