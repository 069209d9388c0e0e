// ----------------------------------------------------------------------------
// top_tb.sv
// Top-level infrastructure testbench with engine and Kalman stand-ins
// ----------------------------------------------------------------------------
`timescale 1ps / 1fs

module top_tb;

  localparam realtime CLK_HALF      = 508.6265;
  localparam realtime CTRL_HALF     = 2034.5055;
  localparam realtime RESET_MINIMUM = 8 * 4069.011;

  logic        clk = 1'b0;
  logic        ctrl_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ctrl_rst_n = 1'b0;

  logic        chan_valid = 1'b0;
  logic        chan_ready;
  logic [47:0] chan_data = '0;
  logic        meas_valid;
  logic        meas_ready = 1'b0;
  logic [63:0] meas_data;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        reg_irq;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  always begin
    #(CLK_HALF) clk = 1'b1;
    #(CLK_HALF) clk = 1'b0;
  end

  always begin
    #(CTRL_HALF + 137.0) ctrl_clk = 1'b1;
    #(CTRL_HALF - 137.0) ctrl_clk = 1'b0;
  end

  agadir_cpm dut (
    .clk        (clk),
    .ctrl_clk   (ctrl_clk),
    .rst_n      (rst_n),
    .ctrl_rst_n (ctrl_rst_n),
    .chan_valid (chan_valid),
    .chan_ready (chan_ready),
    .chan_data  (chan_data),
    .meas_valid (meas_valid),
    .meas_ready (meas_ready),
    .meas_data  (meas_data),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .reg_irq    (reg_irq),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  int errors = 0;
  int checks_passed = 0;
  int checks_failed = 0;
  int group_errors_base = 0;

  task automatic fail(input string message);
    errors++;
    if (errors < 40)
      $display("ERROR %s", message);
  endtask

  task automatic finish_group(input string name);
    if (errors == group_errors_base) begin
      checks_passed++;
      $display("PASS %s", name);
    end else begin
      checks_failed++;
      $display("FAIL %s", name);
    end
    group_errors_base = errors;
  endtask

  // ==========================================================================
  // Port monitors
  // ==========================================================================
  // No port accepts or offers a transfer while its domain is in reset.
  logic        compute_reset_last = 1'b0;
  logic        control_reset_last = 1'b0;
  int          compute_edges = 0;
  int          control_edges = 0;
  logic [63:0] expected_words[$];
  int          words_seen = 0;

  always @(posedge clk) begin
    compute_edges++;
    if (compute_edges > 3 && compute_reset_last && (chan_ready || meas_valid))
      fail("compute port active in reset");
    if (compute_edges > 3 && meas_valid && meas_ready) begin
      words_seen++;
      if (expected_words.size() == 0)
        fail($sformatf("unexpected measurement %h", meas_data));
      else if (meas_data != expected_words[0])
        fail($sformatf("measurement %h, expected %h", meas_data, expected_words[0]));
      if (expected_words.size() != 0)
        void'(expected_words.pop_front());
    end
    meas_ready <= #1 ($urandom_range(3) != 0);
    compute_reset_last = dut.rst;
  end

  always @(posedge ctrl_clk) begin
    control_edges++;
    if (control_edges > 3 && control_reset_last && reg_ack)
      fail("reg_ack in reset");
    control_reset_last = dut.ctrl_rst;
  end

  always @(posedge clk)
    if (scan_out != 8'd0)
      fail("scan_out not tied low");

  // ==========================================================================
  // Register port requester
  // ==========================================================================
  task automatic access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata);
    int waited;
    @(posedge ctrl_clk);
    reg_req   <= #1 1'b1;
    reg_write <= #1 write;
    reg_addr  <= #1 addr;
    reg_wdata <= #1 wdata;
    waited = 0;
    do begin
      @(posedge ctrl_clk);
      waited++;
    end while (!reg_ack && waited < 200);
    if (!reg_ack)
      fail($sformatf("no ack from %h", addr));
    rdata = reg_rdata;
    reg_req <= #1 1'b0;
    @(posedge ctrl_clk);
  endtask

  task automatic write_register(input logic [11:0] addr, input logic [31:0] wdata);
    logic [31:0] unused;
    access(1'b1, addr, wdata, unused);
  endtask

  task automatic expect_register(input logic [11:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] value;
    access(1'b0, addr, 32'd0, value);
    if (value !== expected)
      fail($sformatf("%s: %h reads %h, expected %h", what, addr, value, expected));
  endtask

  // ==========================================================================
  // Stream driver and expected words
  // ==========================================================================
  // The stand-ins report phase = I(0) + Q(255) and delay = I(0) bits 5:0,
  // and the Kalman stand-in differences each phase against the reference.
  logic [15:0] phase_of [8];
  logic [5:0]  delay_of [8];
  logic        present_of [8];

  task automatic send_beat(input logic [47:0] beat);
    chan_valid <= #1 1'b1;
    chan_data  <= #1 beat;
    do @(posedge clk); while (!chan_ready);
    chan_valid <= #1 1'b0;
  endtask

  task automatic send_station(input int slot, input bit last_station, input int beats = 256);
    logic [15:0] first_i;
    logic [15:0] last_q;
    for (int k = 0; k < beats; k++) begin
      logic [47:0] beat;
      beat        = '0;
      beat[31:0]  = $urandom;
      beat[39:32] = 8'(k);
      beat[42:40] = 3'(slot);
      beat[43]    = (k == 255);
      beat[44]    = last_station;
      if (k == 0)   first_i = beat[15:0];
      if (k == 255) last_q  = beat[31:16];
      send_beat(beat);
    end
    if (beats == 256) begin
      present_of[slot] = 1'b1;
      phase_of[slot]   = first_i + last_q;
      delay_of[slot]   = first_i[5:0];
    end
  endtask

  task automatic expect_occasion(input int ref_slot, input int max_paths);
    bit reference_usable;
    reference_usable = present_of[ref_slot];
    for (int s = 0; s < 8; s++) begin
      logic [63:0] word;
      if (!present_of[s])
        continue;
      word        = '0;
      word[63]    = !reference_usable;
      word[60]    = (s == ref_slot);
      word[59:57] = 3'(max_paths);
      word[56:54] = 3'(s);
      word[53:48] = delay_of[s];
      word[47:32] = phase_of[s];
      word[31:0]  = (reference_usable && s != ref_slot) ? {phase_of[s] - phase_of[ref_slot], 16'd0} : 32'd0;
      expected_words.push_back(word);
      expected_record[s] = word;
    end
    for (int s = 0; s < 8; s++) present_of[s] = 1'b0;
  endtask

  logic [63:0] expected_record [8];

  task automatic wait_words(input int limit);
    int waited;
    waited = 0;
    while (expected_words.size() != 0 && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (expected_words.size() != 0)
      fail($sformatf("%0d measurements never arrived", expected_words.size()));
    repeat (200) @(posedge clk);
  endtask

  task automatic check_records(input string what, input int slots_mask);
    for (int s = 0; s < 8; s++) begin
      if (slots_mask[s]) begin
        expect_register(12'h100 + 12'(8 * s), expected_record[s][31:0], what);
        expect_register(12'h104 + 12'(8 * s), expected_record[s][63:32], what);
      end
    end
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================
  initial begin
    logic [31:0] value;
    int          waited;
    bit          acked;

    for (int s = 0; s < 8; s++) begin
      present_of[s]      = 1'b0;
      expected_record[s] = '0;
    end

    // power-up with both resets at the minimum length; design checks wait for
    // the first reset edge because the state before it is arbitrary
    $assertoff(0, dut);
    @(posedge clk);
    while (!dut.rst) @(posedge clk);
    $asserton(0, dut);
    #(RESET_MINIMUM);
    #(311.0) rst_n = 1'b1;
    #(1700.0) ctrl_rst_n = 1'b1;
    repeat (20) @(posedge ctrl_clk);

    expect_register(12'h000, 32'h4350_4D01, "ID");
    expect_register(12'h004, 32'h0000_0483, "capability");
    expect_register(12'h034, 32'h0000_0002, "compute reset seen at power-up");
    expect_register(12'h030, 32'h0000_0002, "status at power-up");
    finish_group("power-up");

    // one occasion end to end
    write_register(12'h010, 32'd1);
    write_register(12'h014, 32'd3);
    write_register(12'h038, 32'd4);
    write_register(12'h034, 32'd7);
    send_station(0, 0);
    send_station(1, 0);
    send_station(2, 1);
    expect_occasion(1, 3);
    wait_words(60000);
    check_records("record after one occasion", 8'b0000_0111);
    expect_register(12'h030, 32'h0001_0000, "occasion count");
    expect_register(12'h034, 32'h0000_0004, "occasion event");
    if (!reg_irq)
      fail("reg_irq low with the occasion event enabled");
    write_register(12'h034, 32'd4);
    finish_group("occasion through the top, records and interrupt");

    // a register write applies from the next occasion
    send_station(3, 0);
    fork
      begin
        send_station(4, 1);
        expect_occasion(1, 3);
      end
      begin
        repeat (300) @(posedge clk);
        write_register(12'h010, 32'd4);
        write_register(12'h014, 32'd9);
      end
    join
    wait_words(60000);
    send_station(4, 0);
    send_station(5, 1);
    expect_occasion(4, 4);
    wait_words(60000);
    finish_group("settings apply from the next occasion");

    // control reset alone: defaults, mirrors refreshed, request held through it
    reg_req   <= #1 1'b1;
    reg_write <= #1 1'b0;
    reg_addr  <= #1 12'h030;
    ctrl_rst_n = 1'b0;
    #(RESET_MINIMUM);
    ctrl_rst_n = 1'b1;
    waited = 0;
    do begin
      @(posedge ctrl_clk);
      waited++;
      acked = reg_ack;
    end while (!acked && waited < 50);
    value = reg_rdata;
    reg_req <= #1 1'b0;
    if (!acked || waited > 6)
      fail($sformatf("request held through a control reset answered after %0d cycles", waited));
    repeat (40) @(posedge ctrl_clk);
    expect_register(12'h010, 32'd0, "ref slot default after control reset");
    expect_register(12'h034, 32'd0, "irq status default after control reset");
    expect_register(12'h030, 32'h0003_0000, "occasion count refreshed");
    check_records("records refreshed after control reset", 8'b0011_1111);
    finish_group("control reset alone");

    // compute reset alone in mid-station
    write_register(12'h010, 32'd6);
    fork
      send_station(6, 0, 100);
      begin
        repeat (60) @(posedge clk);
        rst_n = 1'b0;
        #(RESET_MINIMUM);
        rst_n = 1'b1;
      end
    join
    repeat (20) @(posedge ctrl_clk);
    expect_register(12'h010, 32'd6, "registers keep their values over a compute reset");
    expect_register(12'h034, 32'd2, "compute reset event");
    expect_register(12'h030, 32'h0000_0002, "count cleared by compute reset");
    check_records("records kept over a compute reset", 8'b0011_1111);
    for (int s = 0; s < 8; s++) present_of[s] = 1'b0;
    send_station(6, 0);
    send_station(7, 1);
    expect_occasion(6, 4);
    wait_words(60000);
    finish_group("compute reset alone in mid-station");

    // framing error reaches the interrupt
    write_register(12'h034, 32'd7);
    write_register(12'h038, 32'd1);
    send_station(2, 0, 40);
    send_beat({8'h00, 8'd7, 32'h0});
    repeat (40) @(posedge ctrl_clk);
    expect_register(12'h034, 32'd1, "framing error event");
    if (!reg_irq)
      fail("reg_irq low after a framing error");
    send_station(2, 1);
    expect_occasion(6, 4);
    wait_words(60000);
    finish_group("framing error and interrupt");

    // both resets together, stream starting in the first cycle after
    fork
      begin
        rst_n = 1'b0;
        #(RESET_MINIMUM);
        rst_n = 1'b1;
      end
      begin
        #(1234.0);
        ctrl_rst_n = 1'b0;
        #(RESET_MINIMUM);
        ctrl_rst_n = 1'b1;
      end
    join
    for (int s = 0; s < 8; s++) expected_record[s] = '0;
    send_station(0, 0);
    send_station(3, 1);
    expect_occasion(0, 4);
    wait_words(60000);
    check_records("records after both resets", 8'b1111_1111);
    finish_group("both resets, traffic straight after");

    $display("top_tb: %0d passed, %0d failed", checks_passed, checks_failed);
    $finish;
  end

  initial begin
    #(20000000.0 * 1000.0);
    $display("ERROR top_tb timed out");
    $display("top_tb: %0d passed, %0d failed", checks_passed, checks_failed + 1);
    $finish;
  end

endmodule
