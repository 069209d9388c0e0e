// ----------------------------------------------------------------------------
// reset_events_tb.sv
// Records and interrupt events across compute resets
// ----------------------------------------------------------------------------
`timescale 1ps / 1fs

module reset_events_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================
  localparam realtime CLK_HALF       = 508.6265;
  localparam realtime CTRL_HALF      = 2034.5055;
  localparam realtime RESET_MINIMUM  = 8 * 4069.011;
  localparam realtime DELIVERY_LIMIT = 2000000;
  localparam realtime LONG_RESET     = 5000000;

  localparam logic [11:0] ADDR_REF_SLOT   = 12'h010;
  localparam logic [11:0] ADDR_MAX_PATHS  = 12'h014;
  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h034;
  localparam logic [11:0] ADDR_RECORD     = 12'h100;

  localparam int STATION_START = 1500;
  localparam int WORD_TIMEOUT  = 100000;

  // ==========================================================================
  // Clocks, ports and design
  // ==========================================================================
  logic        clk        = 1'b0;
  logic        ctrl_clk   = 1'b0;
  logic        rst_n      = 1'b0;
  logic        ctrl_rst_n = 1'b0;
  logic        chan_valid = 1'b0;
  logic        chan_ready;
  logic [47:0] chan_data  = '0;
  logic        meas_valid;
  logic        meas_ready = 1'b1;
  logic [63:0] meas_data;
  logic        reg_req    = 1'b0;
  logic        reg_write  = 1'b0;
  logic [11:0] reg_addr   = '0;
  logic [31:0] reg_wdata  = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        reg_irq;
  logic        scan_en    = 1'b0;
  logic [7:0]  scan_in    = '0;
  logic [7:0]  scan_out;
  realtime     ctrl_extra = 0;

  always begin
    #(CLK_HALF) clk = 1'b1;
    #(CLK_HALF) clk = 1'b0;
  end

  always begin
    #(CTRL_HALF + ctrl_extra) ctrl_clk = 1'b1;
    ctrl_extra = 0;
    #(CTRL_HALF) ctrl_clk = 1'b0;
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

  // ==========================================================================
  // Reporting
  // ==========================================================================
  int errors            = 0;
  int group_errors_base = 0;
  int checks_passed     = 0;
  int checks_failed     = 0;

  task automatic fail(input string message);
    errors++;
    if (errors - group_errors_base <= 8)
      $display("ERROR %s (%0.3f ns)", message, $realtime / 1000.0);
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
  // Cycle count and measurement port
  // ==========================================================================
  // Cycles count rising edges of clk. Words are sampled on the falling edge
  // before the rising edge that takes them.
  longint      cycle       = 0;
  longint      anchor      = 0;
  int          words_seen  = 0;
  logic [63:0] word_last   = '0;
  longint      word_cycle  = 0;
  logic [63:0] words [8];

  always @(posedge clk)
    cycle++;

  always @(negedge clk)
    if (meas_valid && meas_ready) begin
      word_last  = meas_data;
      word_cycle = cycle + 1 - anchor;
      if (words_seen < 8) words[words_seen] = meas_data;
      words_seen++;
    end

  function automatic longint now_cycle();
    return cycle - anchor;
  endfunction

  task automatic wait_cycle(input longint target);
    while (now_cycle() < target) @(negedge clk);
  endtask

  task automatic wait_words(input int count, input string what);
    longint start;
    start = now_cycle();
    while (words_seen < count && now_cycle() - start < WORD_TIMEOUT) @(negedge clk);
    if (words_seen < count) fail($sformatf("%s: %0d of %0d words after %0d cycles", what, words_seen, count, WORD_TIMEOUT));
  endtask

  // ==========================================================================
  // Register port
  // ==========================================================================
  realtime read_time;

  task automatic reg_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] rdata);
    int waited;
    @(negedge ctrl_clk);
    reg_req   = 1'b1;
    reg_write = write;
    reg_addr  = address;
    reg_wdata = data;
    waited    = 0;
    do begin
      @(negedge ctrl_clk);
      waited++;
    end while (!reg_ack && waited < 100);
    if (!reg_ack) fail($sformatf("no reg_ack for address %03x", address));
    rdata     = reg_rdata;
    read_time = $realtime;
    reg_req   = 1'b0;
    @(negedge ctrl_clk);
  endtask

  task automatic reg_write_value(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    reg_access(1'b1, address, data, ignored);
  endtask

  task automatic reg_read_value(input logic [11:0] address, output logic [31:0] data);
    reg_access(1'b0, address, 32'd0, data);
  endtask

  task automatic read_record(input int slot, output logic [63:0] word);
    logic [31:0] low;
    logic [31:0] high;
    reg_read_value(ADDR_RECORD + 12'(8 * slot), low);
    reg_read_value(ADDR_RECORD + 12'(8 * slot + 4), high);
    word = {high, low};
  endtask

  // Polls until the record of the slot holds the word, and fails if it does
  // not by the deadline.
  task automatic expect_record(input int slot, input logic [63:0] word, input realtime deadline,
                               input string what);
    logic [63:0] seen;
    do begin
      read_record(slot, seen);
    end while (seen != word && $realtime < deadline);
    if (seen != word)
      fail($sformatf("%s: RECORD[%0d] reads %016x 2 us after the reset, expected %016x", what, slot, seen, word));
  endtask

  task automatic expect_irq(input logic [2:0] want, input realtime deadline, input string what);
    logic [31:0] seen;
    do begin
      reg_read_value(ADDR_IRQ_STATUS, seen);
    end while ((seen[2:0] & want) != want && $realtime < deadline);
    if ((seen[2:0] & want) != want)
      fail($sformatf("%s: IRQ_STATUS reads %0x 2 us after the reset, expected bits %0x set", what, seen, want));
  endtask

  // ==========================================================================
  // Channel port
  // ==========================================================================
  // One path of amplitude 0.6 at grid delay d: h(k) = 0.6 exp(-j 2 pi k d / 1024)
  function automatic logic [47:0] path_beat(input int slot, input int index, input int delay, input bit last_station);
    real         angle;
    logic [15:0] in_phase;
    logic [15:0] quadrature;
    angle      = 2.0 * 3.14159265358979 * real'((index * delay) % 1024) / 1024.0;
    in_phase   = 16'($rtoi($floor(0.6 * 32768.0 * $cos(angle) + 0.5)));
    quadrature = 16'($rtoi($floor(-0.6 * 32768.0 * $sin(angle) + 0.5)));
    return {3'b000, last_station, index == 255, 3'(slot), 8'(index), quadrature, in_phase};
  endfunction

  // Returns on the falling edge after the beat has been taken. The first beat
  // of a station waits for a falling edge, because one presented after a
  // register access, between a rising and a falling edge, would be replaced
  // before any rising edge had sampled it.
  task automatic send_beat(input logic [47:0] beat);
    chan_valid = 1'b1;
    chan_data  = beat;
    while (!chan_ready) @(negedge clk);
    @(negedge clk);
    chan_valid = 1'b0;
  endtask

  task automatic send_station(input int slot, input int delay, input bit last_station);
    @(negedge clk);
    for (int index = 0; index < 256; index++)
      send_beat(path_beat(slot, index, delay, last_station));
  endtask

  // The reset acts at the rising edge after which chan_ready reads low, with
  // ingest idle and a macro free before it.
  task automatic expect_reset_acts(input longint at, input string what);
    wait_cycle(at - 1);
    if (!chan_ready) fail($sformatf("%s: chan_ready low before cycle %0d", what, at));
    wait_cycle(at);
    if (chan_ready) fail($sformatf("%s: compute reset did not act at cycle %0d", what, at));
  endtask

  // ==========================================================================
  // Power-up
  // ==========================================================================
  realtime last_clk_fall  = 0;
  realtime last_ctrl_edge = 0;

  always @(negedge clk)
    last_clk_fall = $realtime;

  always @(ctrl_clk)
    last_ctrl_edge = $realtime;

  function automatic bit clear_of_control_edges(input realtime when);
    realtime phase;
    phase = when - last_ctrl_edge;
    phase = phase - CTRL_HALF * $floor(phase / CTRL_HALF);
    return phase > 60 && CTRL_HALF - phase > 60;
  endfunction

  // Both resets fall together. While they are held, one low phase of
  // ctrl_clk is stretched so that its rises come at offset after the falling
  // edge of clk that becomes the anchor of the cycle count. Every run from
  // the same offset then repeats cycle for cycle.
  task automatic power_up(input realtime offset);
    realtime     rise;
    realtime     target;
    realtime     extra;
    realtime     release_time;
    logic [31:0] status;
    logic [63:0] record;
    @(negedge clk);
    #100;
    rst_n      = 1'b0;
    ctrl_rst_n = 1'b0;
    chan_valid = 1'b0;

    @(posedge ctrl_clk);
    rise = $realtime;
    #1;
    target = last_clk_fall + 2 * CLK_HALF * $ceil((rise + 8 * CTRL_HALF - last_clk_fall) / (2 * CLK_HALF));
    extra  = target + offset - rise - 2 * CTRL_HALF;
    ctrl_extra = extra - 2 * CTRL_HALF * $floor(extra / (2 * CTRL_HALF));
    while ($realtime < target - 1) @(negedge clk);
    anchor = cycle;

    repeat (40) @(negedge clk);
    release_time = $realtime + 200;
    while (!clear_of_control_edges(release_time)) release_time += 37;
    #(release_time - $realtime);
    rst_n      = 1'b1;
    ctrl_rst_n = 1'b1;
    words_seen = 0;

    reg_write_value(ADDR_MAX_PATHS, 32'd1);
    reg_write_value(ADDR_REF_SLOT, 32'd0);
    do begin
      reg_read_value(ADDR_IRQ_STATUS, status);
    end while (!status[1] && now_cycle() < STATION_START - 400);
    if (status != 32'd2) fail($sformatf("IRQ_STATUS reads %0x after power-up, expected 2", status));
    reg_write_value(ADDR_IRQ_STATUS, 32'd7);
    reg_read_value(ADDR_IRQ_STATUS, status);
    if (status != 32'd0) fail($sformatf("IRQ_STATUS reads %0x after power-up and a clear", status));

    // nothing from before the power-up may show
    for (int slot = 0; slot < 8; slot++) begin
      read_record(slot, record);
      if (record != '0) fail($sformatf("RECORD[%0d] reads %016x after power-up", slot, record));
    end
    if (now_cycle() >= STATION_START) fail("power-up steps ran past the station start");
    wait_cycle(STATION_START);
  endtask

  // ==========================================================================
  // Single station with a compute reset near its word
  // ==========================================================================
  // A run without a reset gives the cycle of the slot-3 word, and the runs
  // after it place rst_n so that the synchronized reset acts a given number
  // of cycles after that word. Each run repeats the reference up to its
  // reset, so the word must still leave at the reference cycle.
  longint      reference_cycle;
  logic [63:0] reference_word;

  task automatic station_reference(input realtime offset);
    power_up(offset);
    send_station(3, 37, 1'b1);
    wait_words(1, "reference station");
    reference_cycle = word_cycle;
    reference_word  = word_last;
    $display("control offset %0.0f ps: slot-3 word %016x at cycle %0d", offset, reference_word, reference_cycle);
    if (reference_word[56:54] != 3'd3 || reference_word[59:57] != 3'd1)
      fail($sformatf("reference word %016x is not a one-path word of slot 3", reference_word));
  endtask

  task automatic station_with_reset(input realtime offset, input int act, input realtime length,
                                    input bit poll_during_reset);
    string       what;
    realtime     released;
    realtime     leaves_reset;
    logic [31:0] status;
    realtime     rst_fall;
    bit          reported;
    what = $sformatf("control offset %0.0f ps, reset acting %0d cycles after the word, held %0.1f ns",
                     offset, act, length / 1000.0);
    power_up(offset);
    fork
      send_station(3, 37, 1'b1);
      begin
        wait_cycle(reference_cycle + act - 3);
        #100;
        rst_n    = 1'b0;
        rst_fall = $realtime;
        expect_reset_acts(reference_cycle + act, what);
      end
    join
    released     = rst_fall + length;
    leaves_reset = released + 3 * 2 * CLK_HALF;

    // A long reset is polled for IRQ_STATUS[1] until the compute domain
    // has left it.
    reported = 1'b0;
    if (poll_during_reset) begin
      fork
        begin
          #(released - $realtime);
          rst_n = 1'b1;
        end
        while ($realtime < released) begin
          reg_read_value(ADDR_IRQ_STATUS, status);
          if (status[1] && read_time < leaves_reset && !reported) begin
            reported = 1'b1;
            fail($sformatf("%s: IRQ_STATUS reads %0x at %0.3f ns, %0.3f ns before the compute domain leaves reset",
                           what, status, read_time / 1000.0, (leaves_reset - read_time) / 1000.0));
          end
        end
      join
    end else begin
      #(released - $realtime);
      rst_n = 1'b1;
    end

    if (words_seen != 1 || word_cycle != reference_cycle || word_last != reference_word)
      fail($sformatf("%s: run did not repeat the reference (%0d words, last %016x at cycle %0d)",
                     what, words_seen, word_last, word_cycle));
    expect_record(3, reference_word, released + DELIVERY_LIMIT, what);
    if (poll_during_reset) expect_irq(3'b110, released + DELIVERY_LIMIT, what);
  endtask

  // ==========================================================================
  // Occasion event behind coasting tracks
  // ==========================================================================
  // Slots 1 to 7 hold valid tracks, so after the word of slot 0 the Kalman
  // unit still predicts seven tracks before the occasion is over.
  task automatic occasion_with_tracks(input int act);
    string       what;
    realtime     released;
    longint      word_at;
    logic [31:0] status;
    logic [63:0] slot_word;
    what = (act < 0) ? "slot-0 occasion without a reset"
                     : $sformatf("slot-0 occasion, reset acting %0d cycles after its word", act);

    reg_write_value(ADDR_IRQ_STATUS, 32'd7);
    words_seen = 0;
    for (int slot = 0; slot < 8; slot++) send_station(slot, 5 + 7 * slot, slot == 7);
    wait_words(8, "eight-slot occasion");
    for (int slot = 1; slot < 8; slot++)
      if (!words[slot][61]) fail($sformatf("%s: track of slot %0d not valid after the eight-slot occasion", what, slot));
    expect_irq(3'b100, $realtime + DELIVERY_LIMIT, "eight-slot occasion");
    reg_write_value(ADDR_IRQ_STATUS, 32'd7);
    reg_read_value(ADDR_IRQ_STATUS, status);
    if (status != 32'd0) fail($sformatf("%s: IRQ_STATUS reads %0x after a clear", what, status));

    words_seen = 0;
    send_station(0, 9, 1'b1);
    wait_words(1, what);
    slot_word = word_last;
    word_at   = word_cycle;
    if (act < 0) begin
      expect_irq(3'b100, $realtime + DELIVERY_LIMIT, what);
      $display("%s: IRQ_STATUS[2] set %0d cycles after the word", what, now_cycle() - word_at);
      return;
    end

    wait_cycle(word_at + act - 3);
    #100;
    rst_n = 1'b0;
    fork
      expect_reset_acts(word_at + act, what);
      #(RESET_MINIMUM);
    join
    rst_n    = 1'b1;
    released = $realtime;
    expect_irq(3'b110, released + DELIVERY_LIMIT, what);
    expect_record(0, slot_word, released + DELIVERY_LIMIT, what);
  endtask

  // ==========================================================================
  // Framing error behind a compute reset
  // ==========================================================================
  task automatic framing_then_reset(input int skipped, input int delay);
    string       what;
    logic [31:0] status;
    realtime     released;
    longint      taken;
    what = $sformatf("index %0d skipped, reset %0d cycles after the violating beat", skipped, delay);
    reg_write_value(ADDR_IRQ_STATUS, 32'd7);
    reg_read_value(ADDR_IRQ_STATUS, status);
    if (status != 32'd0) fail($sformatf("%s: IRQ_STATUS reads %0x after a clear", what, status));

    @(negedge clk);
    for (int index = 0; index < skipped; index++) send_beat(path_beat(2, index, 11, 1'b0));
    send_beat(path_beat(2, skipped + 1, 11, 1'b0));
    taken = now_cycle();

    // send_beat returns half a cycle after the edge that took the beat
    repeat (delay - 1) @(negedge clk);
    #(CLK_HALF + 250);
    rst_n = 1'b0;
    fork
      expect_reset_acts(taken + delay + 3, what);
      #(RESET_MINIMUM);
    join
    rst_n    = 1'b1;
    released = $realtime;
    expect_irq(3'b011, released + DELIVERY_LIMIT, what);
    repeat (200) @(negedge clk);
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================
  realtime offsets [2]         = '{610, 2710};
  int      long_reset_acts [4] = '{0, 2, 5, 7};

  initial begin
    foreach (offsets[i]) begin
      station_reference(offsets[i]);
      for (int act = 0; act < 8; act++) station_with_reset(offsets[i], act, RESET_MINIMUM, 1'b0);
    end
    finish_group("record of a word met by a minimum compute reset 0 to 7 cycles after it");

    foreach (offsets[i]) begin
      station_reference(offsets[i]);
      foreach (long_reset_acts[j]) station_with_reset(offsets[i], long_reset_acts[j], LONG_RESET, 1'b1);
    end
    finish_group("IRQ_STATUS during a 5 us compute reset 0 to 7 cycles after the last word");

    power_up(610);
    occasion_with_tracks(-1);
    occasion_with_tracks(40);
    occasion_with_tracks(120);
    occasion_with_tracks(200);
    occasion_with_tracks(320);
    finish_group("IRQ_STATUS[2] with a compute reset 40 to 320 cycles after the last word");

    power_up(1330);
    framing_then_reset(1, 7);
    framing_then_reset(1, 10);
    framing_then_reset(100, 7);
    framing_then_reset(100, 10);
    framing_then_reset(200, 7);
    framing_then_reset(200, 10);
    finish_group("IRQ_STATUS[0] with a compute reset 7 or 10 cycles after a framing error");

    $display("reset_events_tb: %0d passed, %0d failed", checks_passed, checks_failed);
    $finish;
  end

  initial begin
    #20000000000;
    $display("ERROR reset_events_tb timed out");
    $display("reset_events_tb: %0d passed, %0d failed", checks_passed, checks_failed + 1);
    $finish;
  end

endmodule
