// Register and commit testbench

`timescale 1ns / 1ps

module regs_tb;
  import stap_pkg::*;

  // aligned clocks, the register clock at half rate
  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  always #5 clk = ~clk;

  initial begin
    #5;
    forever begin
      axi_clk = 1'b1;
      #10;
      axi_clk = 1'b0;
      #10;
    end
  end

  logic rst_n = 1'b1;
  logic axi_rst_n = 1'b1;

  logic [7:0]  s_axi_awaddr = '0;
  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready = 1'b0;
  logic [7:0]  s_axi_araddr = '0;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 1'b0;

  logic        reg_enable;
  logic        reg_commit;
  logic [17:0] reg_loading;
  logic        reg_block_small;
  logic [4:0]  reg_guard;
  logic [5:0]  reg_out_shift;
  logic [31:0] reg_steer [N];
  logic        framing_clear;
  logic        copy_ack;
  logic        copy_wait;
  logic        cfg_valid;
  logic        cfg_enable;
  logic [17:0] cfg_loading;
  logic        cfg_block_small;
  logic [4:0]  cfg_guard;
  logic [5:0]  cfg_out_shift;
  logic [31:0] cfg_steer [N];

  logic        line_active = 1'b0;
  logic        line_start = 1'b0;
  logic        line_end = 1'b0;
  logic        frame_error = 1'b0;
  logic        train_block_first = 1'b0;
  logic        train_block_last = 1'b0;
  logic        stat_framing;
  logic        stat_busy;
  logic [31:0] line_cycles;
  logic [31:0] train_cycles;

  assign stat_busy = line_active;

  axi_regs u_axi_regs (.*);

  cfg_shadow u_cfg_shadow (.*);

  perf u_perf (.*);

  // test bookkeeping
  int    tests_passed = 0;
  int    tests_failed = 0;
  int    errors = 0;
  string test_name;

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      $display("  error at %0t in %s: %s", $time, test_name, what);
    end
  endtask

  task automatic begin_test(input string name);
    test_name = name;
    errors = 0;
    $display("test %s", name);
  endtask

  task automatic end_test();
    if (errors == 0) begin
      tests_passed++;
      $display("  PASS %s", test_name);
    end else begin
      tests_failed++;
      $display("  FAIL %s (%0d errors)", test_name, errors);
    end
  endtask

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // master, driven between register clock edges
  task automatic axi_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           input int data_delay, output logic [1:0] response);
    bit address_done;
    bit data_done;
    int cycles;
    address_done = 1'b0;
    data_done = 1'b0;
    cycles = 0;
    @(negedge axi_clk);
    while (!address_done || !data_done) begin
      s_axi_awvalid = !address_done && data_delay >= 0;
      s_axi_awaddr = address;
      s_axi_wvalid = !data_done && cycles >= data_delay;
      s_axi_wdata = data;
      s_axi_wstrb = strobe;
      #1;
      if (s_axi_awvalid && s_axi_awready) begin
        address_done = 1'b1;
      end
      if (s_axi_wvalid && s_axi_wready) begin
        data_done = 1'b1;
      end
      if (data_delay < 0 && cycles >= -data_delay) begin
        data_delay = 0;
      end
      @(negedge axi_clk);
      cycles++;
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b1;
    #1;
    while (!s_axi_bvalid) begin
      @(negedge axi_clk);
      #1;
    end
    response = s_axi_bresp;
    @(negedge axi_clk);
    s_axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [7:0] address, output logic [31:0] data, output logic [1:0] response);
    @(negedge axi_clk);
    s_axi_arvalid = 1'b1;
    s_axi_araddr = address;
    #1;
    while (!s_axi_arready) begin
      @(negedge axi_clk);
      #1;
    end
    @(negedge axi_clk);
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b1;
    #1;
    while (!s_axi_rvalid) begin
      @(negedge axi_clk);
      #1;
    end
    data = s_axi_rdata;
    response = s_axi_rresp;
    @(negedge axi_clk);
    s_axi_rready = 1'b0;
  endtask

  task automatic write_ok(input logic [7:0] address, input logic [31:0] data);
    logic [1:0] response;
    axi_write(address, data, 4'hF, 0, response);
    check(response == OKAY, $sformatf("write of 0x%02h refused", address));
  endtask

  task automatic expect_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                              input logic [1:0] expected);
    logic [1:0] response;
    axi_write(address, data, strobe, 0, response);
    check(response == expected, $sformatf("write of 0x%02h answered %0d, expected %0d", address, response,
                                          expected));
  endtask

  task automatic expect_read(input logic [7:0] address, input logic [31:0] expected, input logic [1:0] expected_response);
    logic [31:0] data;
    logic [1:0]  response;
    axi_read(address, data, response);
    check(data == expected && response == expected_response,
          $sformatf("read of 0x%02h gave 0x%08h/%0d, expected 0x%08h/%0d", address, data, response, expected,
                    expected_response));
  endtask

  task automatic reset_both();
    @(negedge axi_clk);
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    line_active = 1'b0;
    repeat (4) @(negedge axi_clk);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
  endtask

  task automatic wait_clk(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // start a line as slot_ctrl does, held while a copy waits
  task automatic start_line(output int held);
    held = 0;
    while (copy_wait) begin
      @(negedge clk);
      held++;
    end
    line_start = 1'b1;
    @(negedge clk);
    line_start = 1'b0;
    line_active = 1'b1;
  endtask

  // copy counter from the core side
  int copies = 0;
  always @(posedge clk) begin
    if (rst_n && u_cfg_shadow.copy) begin
      copies <= copies + 1;
    end
  end

  // catch a CTRL write in the register cycle that answers a copy
  int  overlaps = 0;
  bit  overlap_check = 1'b0;
  logic overlap_enable;
  always @(posedge axi_clk) begin
    if (overlap_check) begin
      check(!reg_commit, "commit kept after a copy met a CTRL write");
      check(reg_enable == overlap_enable, "enable of the CTRL write lost");
    end
    overlap_check <= u_axi_regs.write && u_axi_regs.write_word == 6'h01 && copy_ack;
    overlap_enable <= u_axi_regs.write_data[0];
    if (u_axi_regs.write && u_axi_regs.write_word == 6'h01 && copy_ack) begin
      overlaps <= overlaps + 1;
    end
  end

  // commit and copy must never overlap a line
  always @(negedge clk) begin
    if (rst_n && u_cfg_shadow.copy && (line_active || line_start)) begin
      check(1'b0, "configuration copied while a line runs");
    end
  end

  initial begin
    logic [1:0]  response;
    logic [31:0] data;
    logic [31:0] read_data;
    logic [1:0]  read_response;
    bit          seen;
    int          copies_before;
    int          held;

    // reset, ready low throughout, access in the first cycle after
    begin_test("reset values and an access in the first cycle after axi_rst_n");
    @(negedge axi_clk);
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    repeat (4) begin
      @(negedge axi_clk);
      s_axi_arvalid = 1'b1;
      check(!s_axi_awready && !s_axi_wready && !s_axi_arready, "AXI ready high during reset");
    end
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    s_axi_araddr = 8'h00;
    #1;
    while (!s_axi_arready) begin
      @(negedge axi_clk);
      #1;
    end
    @(negedge axi_clk);
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b1;
    #1;
    while (!s_axi_rvalid) begin
      @(negedge axi_clk);
      #1;
    end
    check(s_axi_rdata == 32'h53540103 && s_axi_rresp == OKAY, $sformatf("ID read 0x%08h", s_axi_rdata));
    @(negedge axi_clk);
    s_axi_rready = 1'b0;
    expect_read(8'h04, 32'h0, OKAY);
    expect_read(8'h08, 32'h0, OKAY);
    expect_read(8'h0C, 32'h00100, OKAY);
    expect_read(8'h10, 32'h00000800, OKAY);
    expect_read(8'h14, 32'h0, OKAY);
    expect_read(8'h18, 32'h0, OKAY);
    expect_read(8'h1C, 32'h0, OKAY);
    expect_read(8'h40, 32'h0, OKAY);
    end_test();

    begin_test("register map, strobes and responses");
    write_ok(8'h0C, 32'h00012345);
    expect_read(8'h0C, 32'h00012345, OKAY);
    expect_write(8'h0C, 32'h0003FFAA, 4'b0001, OKAY);
    expect_read(8'h0C, 32'h000123AA, OKAY);
    expect_write(8'h0C, 32'hFFFFFFFF, 4'b0100, OKAY);
    expect_read(8'h0C, 32'h000323AA, OKAY);
    for (int k = 0; k < N; k++) begin
      write_ok(8'(8'h40 + 4 * k), 32'(k) * 32'h01010101 + 32'h10203040);
    end
    expect_write(8'h54, 32'hAABBCCDD, 4'b1010, OKAY);
    for (int k = 0; k < N; k++) begin
      data = 32'(k) * 32'h01010101 + 32'h10203040;
      if (k == 5) begin
        data = {8'hAA, data[23:16], 8'hCC, data[7:0]};
      end
      expect_read(8'(8'h40 + 4 * k), data, OKAY);
    end
    write_ok(8'h10, 32'h00001001);
    expect_read(8'h10, 32'h00001001, OKAY);
    expect_write(8'h10, 32'h00001100, 4'hF, SLVERR);
    expect_read(8'h10, 32'h00001001, OKAY);
    expect_write(8'h10, 32'h00001100, 4'b0001, OKAY);
    expect_read(8'h10, 32'h00001000, OKAY);
    write_ok(8'h14, 32'hFFFFFFE5);
    expect_read(8'h14, 32'h00000025, OKAY);
    expect_write(8'h00, 32'h0, 4'hF, SLVERR);
    expect_write(8'h18, 32'h5, 4'hF, SLVERR);
    expect_write(8'h1C, 32'h5, 4'hF, SLVERR);
    expect_write(8'h20, 32'h5, 4'hF, SLVERR);
    expect_write(8'h70, 32'h5, 4'hF, SLVERR);
    expect_write(8'h08, 32'h7, 4'hF, OKAY);
    expect_read(8'h20, 32'h0, SLVERR);
    expect_read(8'h3C, 32'h0, SLVERR);
    expect_read(8'h70, 32'h0, SLVERR);
    expect_read(8'hFC, 32'h0, SLVERR);
    expect_read(8'h18, 32'h0, OKAY);

    // address and data in either order
    axi_write(8'h14, 32'h11, 4'hF, 3, response);
    check(response == OKAY, "data after address refused");
    expect_read(8'h14, 32'h11, OKAY);
    axi_write(8'h14, 32'h12, 4'hF, -3, response);
    check(response == OKAY, "address after data refused");
    expect_read(8'h14, 32'h12, OKAY);
    end_test();

    begin_test("commit copies only while no line runs");
    reset_both();
    write_ok(8'h0C, 32'h0002ABCD);
    write_ok(8'h10, 32'h00000A01);
    write_ok(8'h14, 32'h0000003F);
    for (int k = 0; k < N; k++) begin
      write_ok(8'(8'h40 + 4 * k), 32'hC0DE0000 + 32'(k));
    end
    @(negedge clk);
    line_active = 1'b1;
    write_ok(8'h04, 32'h3);
    wait_clk(40);
    check(copies == 0 && !cfg_valid, "copied while a line runs");
    check(copy_wait, "copy_wait low while a commit waits");
    expect_read(8'h04, 32'h3, OKAY);
    expect_write(8'h0C, 32'h1, 4'hF, SLVERR);
    expect_write(8'h10, 32'h0, 4'hF, SLVERR);
    expect_write(8'h14, 32'h0, 4'hF, SLVERR);
    expect_write(8'h44, 32'h0, 4'hF, SLVERR);
    expect_read(8'h0C, 32'h0002ABCD, OKAY);
    expect_read(8'h44, 32'hC0DE0001, OKAY);
    expect_read(8'h08, 32'h1, OKAY);

    // end the line with the next one pending, the copy goes first
    @(negedge clk);
    line_active = 1'b0;
    start_line(held);
    check(held == 1, $sformatf("next line held for %0d cycles, expected 1", held));
    check(copies == 1 && cfg_loading == 18'h0FFFF, "next line started before the copy");
    check(!copy_wait, "copy_wait high after the copy");
    wait_clk(10);
    line_active = 1'b0;
    wait_clk(10);
    check(copies == 1, $sformatf("%0d copies, expected 1", copies));
    check(cfg_valid && cfg_enable, "copy not valid and enabled");
    check(cfg_loading == 18'h0FFFF, $sformatf("loading 0x%05h not clipped", cfg_loading));
    check(cfg_block_small && cfg_guard == 5'd10 && cfg_out_shift == 6'h3F, "block or shift not copied");
    seen = 1'b1;
    for (int k = 0; k < N; k++) begin
      seen = seen && cfg_steer[k] == 32'hC0DE0000 + 32'(k);
    end
    check(seen, "steering vector not copied");
    expect_read(8'h04, 32'h1, OKAY);
    expect_read(8'h08, 32'h4, OKAY);
    check(!copy_ack, "copy_ack not returned low");
    write_ok(8'h0C, 32'h00000800);
    write_ok(8'h04, 32'h3);
    wait_clk(10);
    check(copies == 2 && cfg_loading == 18'h00800, "second commit not copied");
    end_test();

    begin_test("withdrawn commit is not copied");
    @(negedge clk);
    line_active = 1'b1;
    write_ok(8'h0C, 32'h00000123);
    write_ok(8'h04, 32'h3);
    write_ok(8'h04, 32'h1);
    expect_read(8'h04, 32'h1, OKAY);
    check(!copy_wait, "copy_wait high after the commit was withdrawn");
    @(negedge clk);
    line_active = 1'b0;
    start_line(held);
    check(held == 0, "line held by a withdrawn commit");
    line_active = 1'b0;
    wait_clk(20);
    check(copies == 2 && cfg_loading == 18'h00800, "withdrawn commit was copied");
    end_test();

    begin_test("copy and CTRL write in one register cycle");
    for (int offset = 0; offset < 12; offset++) begin
      @(negedge clk);
      line_active = 1'b1;
      write_ok(8'h04, 32'h3);
      fork
        begin
          axi_write(8'h04, 32'h2, 4'hF, 0, response);
        end
        begin
          wait_clk(offset);
          line_active = 1'b0;
        end
      join
      wait_clk(10);
      check(!reg_enable, "written enable lost");
    end
    check(overlaps > 0, "no offset put the CTRL write on the copy answer");
    $display("  %0d offsets met the copy answer", overlaps);
    end_test();

    begin_test("rst_n alone keeps a pending commit");
    reset_both();
    copies_before = copies;
    write_ok(8'h0C, 32'h00000456);
    write_ok(8'h04, 32'h1);
    @(negedge clk);
    line_active = 1'b0;
    write_ok(8'h04, 32'h3);
    wait_clk(10);
    check(cfg_valid && cfg_loading == 18'h00456, "first commit not copied");
    @(negedge clk);
    line_active = 1'b1;
    write_ok(8'h0C, 32'h00000789);
    write_ok(8'h04, 32'h3);
    frame_error = 1'b1;
    @(negedge clk);
    frame_error = 1'b0;
    @(negedge clk);
    rst_n = 1'b0;
    line_active = 1'b0;
    wait_clk(4);
    check(!cfg_valid && !cfg_enable && !copy_ack, "rst_n did not clear the copy");
    check(!stat_framing, "rst_n did not clear the framing flag");
    line_active = 1'b1;
    rst_n = 1'b1;
    wait_clk(1);
    check(copies == copies_before + 1, "copied in the first cycle after rst_n while a line runs");
    line_active = 1'b0;
    wait_clk(10);
    check(cfg_valid && cfg_enable && cfg_loading == 18'h00789, "pending commit not copied after rst_n");
    expect_read(8'h04, 32'h1, OKAY);
    expect_read(8'h0C, 32'h00000789, OKAY);
    end_test();

    begin_test("axi_rst_n alone keeps the copy in use");
    copies_before = copies;
    @(negedge clk);
    line_active = 1'b1;
    write_ok(8'h0C, 32'h00000999);
    write_ok(8'h04, 32'h3);
    @(negedge axi_clk);
    axi_rst_n = 1'b0;
    repeat (4) @(negedge axi_clk);
    axi_rst_n = 1'b1;
    write_ok(8'h14, 32'h7);
    expect_read(8'h04, 32'h0, OKAY);
    expect_read(8'h0C, 32'h00100, OKAY);
    expect_read(8'h14, 32'h7, OKAY);
    line_active = 1'b0;
    wait_clk(10);
    check(cfg_valid && cfg_enable && cfg_loading == 18'h00789, "copy changed by axi_rst_n");
    check(copies == copies_before, "withdrawn commit copied after axi_rst_n");
    expect_read(8'h08, 32'h4, OKAY);
    end_test();

    begin_test("framing clear against a new error");
    @(negedge clk);
    frame_error = 1'b1;
    @(negedge clk);
    frame_error = 1'b0;
    expect_read(8'h08, 32'h6, OKAY);
    write_ok(8'h08, 32'h2);
    wait_clk(2);
    expect_read(8'h08, 32'h4, OKAY);
    @(negedge clk);
    frame_error = 1'b1;
    @(negedge clk);
    frame_error = 1'b0;
    fork
      write_ok(8'h08, 32'h2);
      begin
        @(posedge framing_clear);
        @(negedge clk);
        frame_error = 1'b1;
        check(u_perf.clear_rise, $sformatf("clear edge not in this cycle (%0b %0b)", framing_clear, u_perf.clear_seen));
        @(negedge clk);
        frame_error = 1'b0;
      end
    join
    wait_clk(4);
    check(stat_framing, "new error lost against the clear");
    expect_read(8'h08, 32'h6, OKAY);
    expect_write(8'h08, 32'h0, 4'hF, OKAY);
    expect_read(8'h08, 32'h6, OKAY);
    end_test();

    begin_test("read and write of one register in one cycle");
    write_ok(8'h14, 32'h5);
    @(negedge axi_clk);
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = 8'h14;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = 32'h9;
    s_axi_wstrb = 4'hF;
    s_axi_arvalid = 1'b1;
    s_axi_araddr = 8'h14;
    @(negedge axi_clk);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    check(u_axi_regs.write && u_axi_regs.read, "write and read not in the same cycle");
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;
    @(negedge axi_clk);
    check(s_axi_rvalid && s_axi_rdata == 32'h5, $sformatf("read returned 0x%0h, expected the old 0x5", s_axi_rdata));
    check(s_axi_bvalid && s_axi_bresp == OKAY, "write response missing");
    @(negedge axi_clk);
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    expect_read(8'h14, 32'h9, OKAY);
    end_test();

    $display("%0d passed, %0d failed", tests_passed, tests_failed);
    $finish;
  end

  initial begin
    #5ms;
    $display("  error: run timed out in %s", test_name);
    $display("%0d passed, %0d failed", tests_passed, tests_failed + 1);
    $finish;
  end

endmodule
