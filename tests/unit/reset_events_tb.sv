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
  task automatic build_tracks(input string what);
    logic [31:0] status;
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
  endtask

  task automatic occasion_with_tracks(input int act);
    string       what;
    realtime     released;
    longint      word_at;
    logic [63:0] slot_word;
    what = (act < 0) ? "slot-0 occasion without a reset"
                     : $sformatf("slot-0 occasion, reset acting %0d cycles after its word", act);

    build_tracks(what);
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
  // Two compute resets
  // ==========================================================================
  // Every two-reset case polls IRQ_STATUS through both resets, and the
  // reports of a compute reset are counted as one check of their own.
  int report_errors   = 0;
  int reports_cleared = 0;
  int two_reset_runs  = 0;

  task automatic fail_report(input string message);
    report_errors++;
    if (report_errors <= 8)
      $display("ERROR %s (%0.3f ns)", message, $realtime / 1000.0);
  endtask

  // The pool is empty after a reset, so chan_ready reads high exactly over
  // the cycles that the domain spends between the two resets.
  task automatic expect_gap(input longint first_acts, input int gap, input string what);
    longint leaves;
    bit     between;
    leaves = first_acts + 32;
    expect_reset_acts(first_acts, what);
    while (now_cycle() < leaves + gap) begin
      @(negedge clk);
      between = now_cycle() >= leaves && now_cycle() < leaves + gap;
      if (chan_ready != between) begin
        fail($sformatf("%s: chan_ready reads %b at cycle %0d, %0d cycles after the first reset acted",
                       what, chan_ready, now_cycle(), now_cycle() - first_acts));
        return;
      end
    end
  endtask

  // IRQ_STATUS[1] may read 1 only once the compute domain has left a reset
  // after the bit was last cleared. A report that shows before the second
  // reset ends is cleared if the clear can land before the domain leaves
  // that reset, so that the second reset then has to be reported by itself.
  task automatic watch_reset_reports(input realtime first_leaves, input realtime second_leaves,
                                     input string what);
    logic [31:0] status;
    realtime     allowed;
    bit          first_open;
    bit          reported;
    string       which;
    allowed    = first_leaves;
    first_open = first_leaves < second_leaves;
    reported   = 1'b0;
    while ($realtime < second_leaves) begin
      reg_read_value(ADDR_IRQ_STATUS, status);
      if (!status[1]) continue;
      if (read_time < allowed) begin
        which = "second";
        if (allowed < second_leaves) which = "first";
        if (!reported)
          fail_report($sformatf("%s: IRQ_STATUS reads %0x at %0.3f ns, %0.3f ns before the compute domain leaves the %s reset",
                                what, status, read_time / 1000.0, (allowed - read_time) / 1000.0, which));
        reported = 1'b1;
      end else if (first_open) begin
        first_open = 1'b0;
        if ($realtime + 8 * CTRL_HALF < second_leaves) begin
          reg_write_value(ADDR_IRQ_STATUS, 32'd2);
          allowed = second_leaves;
          reports_cleared++;
        end
      end
    end
  endtask

  // The first reset acts at cycle first_acts and lasts the minimum, so the
  // domain leaves it 32 cycles later. rst_n then stays high over gap rising
  // edges of clk before the second reset, also at the minimum, so that it
  // acts gap cycles after the domain left the first. At a gap of 0, rst_n
  // rises for 0.3 ns between two edges and the domain never leaves reset.
  task automatic two_resets(input longint first_acts, input int gap, input string what,
                            output realtime released);
    realtime first_fall;
    realtime second_fall;
    realtime first_leaves;
    realtime second_leaves;
    wait_cycle(first_acts - 3);
    #100;
    rst_n         = 1'b0;
    first_fall    = $realtime;
    second_fall   = (gap == 0) ? first_fall + RESET_MINIMUM + 300
                               : first_fall + (32 + gap) * 2 * CLK_HALF;
    released      = second_fall + RESET_MINIMUM;
    second_leaves = released + 3 * 2 * CLK_HALF;
    first_leaves  = (gap == 0) ? second_leaves : first_fall + RESET_MINIMUM + 3 * 2 * CLK_HALF;
    two_reset_runs++;
    fork
      expect_gap(first_acts, gap, what);
      watch_reset_reports(first_leaves, second_leaves, what);
      begin
        #(RESET_MINIMUM);
        rst_n = 1'b1;
        #(second_fall - $realtime);
        rst_n = 1'b0;
        #(RESET_MINIMUM);
        rst_n = 1'b1;
      end
    join
  endtask

  // ==========================================================================
  // Slot-3 record over two compute resets
  // ==========================================================================
  // Alone, the record of the slot-3 word finishes its transfer during the
  // first reset. A stray beat 12 cycles before the word keeps the crossing
  // busy with the framing event, so that the record itself waits over the
  // first reset.
  longint      held_cycle [2];
  logic [63:0] held_word [2];
  longint      stray_cycle;

  task automatic send_held_station(input bit stray);
    send_station(3, 37, 1'b1);
    if (stray) begin
      wait_cycle(stray_cycle);
      send_beat(path_beat(3, 100, 37, 1'b0));
    end
  endtask

  function automatic string held_form(input realtime offset, input bit stray);
    if (stray) return $sformatf("control offset %0.0f ps, stray beat", offset);
    return $sformatf("control offset %0.0f ps", offset);
  endfunction

  task automatic held_reference(input realtime offset, input bit stray);
    power_up(offset);
    send_held_station(stray);
    wait_words(1, "reference station");
    held_cycle[stray] = word_cycle;
    held_word[stray]  = word_last;
    $display("%s: slot-3 word %016x at cycle %0d", held_form(offset, stray), word_last, word_cycle);
    if (stray) return;
    stray_cycle = word_cycle - 12;
    if (word_last[56:54] != 3'd3 || word_last[59:57] != 3'd1)
      fail($sformatf("reference word %016x is not a one-path word of slot 3", word_last));
  endtask

  task automatic station_two_resets(input realtime offset, input bit stray, input int act, input int gap);
    string   what;
    realtime released;
    what = $sformatf("%s, resets acting %0d cycles after the word and %0d cycles after the first",
                     held_form(offset, stray), act, gap);
    power_up(offset);
    fork
      send_held_station(stray);
      two_resets(held_cycle[stray] + act, gap, what, released);
    join
    if (words_seen != 1 || word_cycle != held_cycle[stray] || word_last != held_word[stray])
      fail($sformatf("%s: run did not repeat the reference (%0d words, last %016x at cycle %0d)",
                     what, words_seen, word_last, word_cycle));
    expect_record(3, held_word[stray], released + DELIVERY_LIMIT, what);
    expect_irq(stray ? 3'b111 : 3'b110, released + DELIVERY_LIMIT, what);
  endtask

  // ==========================================================================
  // Occasion and framing events over two compute resets
  // ==========================================================================
  task automatic occasion_two_resets(input int act, input int gap);
    string       what;
    realtime     released;
    longint      word_at;
    logic [63:0] slot_word;
    what = $sformatf("slot-0 occasion, resets acting %0d cycles after its word and %0d cycles after the first",
                     act, gap);
    build_tracks(what);
    words_seen = 0;
    send_station(0, 9, 1'b1);
    wait_words(1, what);
    slot_word = word_last;
    word_at   = word_cycle;
    two_resets(word_at + act, gap, what, released);
    expect_irq(3'b110, released + DELIVERY_LIMIT, what);
    expect_record(0, slot_word, released + DELIVERY_LIMIT, what);
  endtask

  // Index 0 and then index 2 of slot 2, so the second beat is the violation.
  task automatic framing_two_resets(input int act, input int gap);
    string       what;
    logic [31:0] status;
    realtime     released;
    longint      taken;
    what = $sformatf("index 1 skipped, resets acting %0d cycles after the violating beat and %0d cycles after the first",
                     act, gap);
    reg_write_value(ADDR_IRQ_STATUS, 32'd7);
    reg_read_value(ADDR_IRQ_STATUS, status);
    if (status != 32'd0) fail($sformatf("%s: IRQ_STATUS reads %0x after a clear", what, status));

    @(negedge clk);
    taken = now_cycle() + 2;
    fork
      begin
        send_beat(path_beat(2, 0, 11, 1'b0));
        send_beat(path_beat(2, 2, 11, 1'b0));
        if (now_cycle() != taken) fail($sformatf("%s: violating beat taken at cycle %0d, not %0d", what, now_cycle(), taken));
      end
      two_resets(taken + act, gap, what, released);
    join
    expect_irq(3'b011, released + DELIVERY_LIMIT, what);
    repeat (200) @(negedge clk);
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================
  realtime offsets [2]         = '{610, 2710};
  int      long_reset_acts [4] = '{0, 2, 5, 7};
  int      held_acts [2]       = '{2, 5};
  int      long_gaps [4]       = '{60, 80, 100, 200};
  int      occasion_gaps [9]   = '{0, 1, 2, 5, 10, 15, 20, 40, 100};
  int      framing_acts [2]    = '{2, 10};

  // Gaps of 0 to 52 cycles cover the transfers of the record and of the
  // status held over the first reset.
  task automatic sweep_gaps(input realtime offset, input bit stray, input int act);
    for (int gap = 0; gap <= 52; gap++) station_two_resets(offset, stray, act, gap);
    foreach (long_gaps[i]) station_two_resets(offset, stray, act, long_gaps[i]);
  endtask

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

    foreach (offsets[i]) begin
      held_reference(offsets[i], 1'b0);
      held_reference(offsets[i], 1'b1);
      foreach (held_acts[j]) begin
        sweep_gaps(offsets[i], 1'b0, held_acts[j]);
        sweep_gaps(offsets[i], 1'b1, held_acts[j]);
      end
    end
    finish_group("record of slot 3 with a second minimum compute reset 0 to 200 cycles after the first");

    power_up(610);
    foreach (occasion_gaps[i]) occasion_two_resets(10, occasion_gaps[i]);
    occasion_two_resets(40, 0);
    occasion_two_resets(40, 5);
    occasion_two_resets(40, 20);
    occasion_two_resets(40, 100);
    finish_group("IRQ_STATUS[2] with a second minimum compute reset 0 to 100 cycles after the first");

    power_up(1330);
    foreach (framing_acts[i]) begin
      for (int gap = 0; gap <= 52; gap++) framing_two_resets(framing_acts[i], gap);
      foreach (long_gaps[j]) framing_two_resets(framing_acts[i], long_gaps[j]);
    end
    finish_group("IRQ_STATUS[0] with a second minimum compute reset 0 to 200 cycles after the first");

    framing_two_resets(1, 0);
    framing_two_resets(1, 5);
    framing_two_resets(1, 200);
    finish_group("IRQ_STATUS[0] with the first compute reset acting 1 cycle after the violating beat");

    power_up(2710);
    finish_group("IRQ_STATUS 2 and empty records at power-up after two compute resets");

    if (report_errors == 0) begin
      checks_passed++;
      $display("PASS IRQ_STATUS[1] set only after the compute domain leaves a reset, %0d runs with two resets, first report cleared in %0d",
               two_reset_runs, reports_cleared);
    end else begin
      checks_failed++;
      $display("FAIL IRQ_STATUS[1] set only after the compute domain leaves a reset, %0d runs with two resets", two_reset_runs);
    end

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
