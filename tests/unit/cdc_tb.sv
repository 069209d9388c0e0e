// ----------------------------------------------------------------------------
// cdc_tb.sv
// Snapshot and record crossings under resets, both clocks
// ----------------------------------------------------------------------------
`timescale 1ps / 1fs

module cdc_tb;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================
  // Both clocks run at their real periods. The control clock can be held
  // back by a fraction of a compute period between tests, because the two
  // periods are almost exactly four to one and would otherwise keep one phase.
  localparam realtime CLK_HALF      = 508.6265;
  localparam realtime CTRL_HALF     = 2034.5055;
  localparam realtime RESET_MINIMUM = 8 * 4069.011;

  logic    clk = 1'b0;
  logic    ctrl_clk = 1'b0;
  logic    rst_n = 1'b0;
  logic    ctrl_rst_n = 1'b0;
  logic    scan_en = 1'b0;
  realtime ctrl_extra = 0;

  always begin
    #(CLK_HALF) clk = 1'b1;
    #(CLK_HALF) clk = 1'b0;
  end

  always begin
    #(CTRL_HALF + ctrl_extra) ctrl_clk = 1'b1;
    ctrl_extra = 0;
    #(CTRL_HALF) ctrl_clk = 1'b0;
  end

  logic rst;
  logic ctrl_rst;

  cpm_reset_sync compute_reset_sync (
    .clk        (clk),
    .reset_n_in (rst_n),
    .reset      (rst)
  );

  cpm_reset_sync control_reset_sync (
    .clk        (ctrl_clk),
    .reset_n_in (ctrl_rst_n),
    .reset      (ctrl_rst)
  );

  // ==========================================================================
  // Devices under test
  // ==========================================================================
  logic [31:0] version = '0;
  logic        cfg_request = 1'b0;
  logic        cfg_done;
  logic [2:0]  cfg_ref_slot;
  logic [2:0]  cfg_max_paths;
  logic [31:0] cfg_threshold;
  logic [31:0] cfg_ratio;
  logic [31:0] cfg_q_phase;
  logic [31:0] cfg_q_rate;
  logic [31:0] cfg_r_meas;

  cpm_cdc_snapshot snapshot (
    .ctrl_clk       (ctrl_clk),
    .ctrl_rst       (ctrl_rst),
    .live_ref_slot  (version[2:0]),
    .live_max_paths ({1'b0, version[1:0]} + 3'd1),
    .live_threshold (version),
    .live_ratio     (version ^ 32'hA5A5_A5A5),
    .live_q_phase   (~version),
    .live_q_rate    (version * 32'd3),
    .live_r_meas    ({version[15:0], version[31:16]}),
    .clk            (clk),
    .rst            (rst),
    .cfg_request    (cfg_request),
    .cfg_done       (cfg_done),
    .cfg_ref_slot   (cfg_ref_slot),
    .cfg_max_paths  (cfg_max_paths),
    .cfg_threshold  (cfg_threshold),
    .cfg_ratio      (cfg_ratio),
    .cfg_q_phase    (cfg_q_phase),
    .cfg_q_rate     (cfg_q_rate),
    .cfg_r_meas     (cfg_r_meas)
  );

  logic        record_valid = 1'b0;
  logic [63:0] record_word = '0;
  logic        framing_error = 1'b0;
  logic        occasion_done = 1'b0;
  logic        rec_write;
  logic [2:0]  rec_slot;
  logic [63:0] rec_word;
  logic        stat_write;
  logic [15:0] stat_count;
  logic        stat_framing;
  logic        stat_reset;
  logic        stat_occasion;

  cpm_cdc_records records (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .record_valid  (record_valid),
    .record_word   (record_word),
    .framing_error (framing_error),
    .occasion_done (occasion_done),
    .ctrl_clk      (ctrl_clk),
    .ctrl_rst      (ctrl_rst),
    .rec_write     (rec_write),
    .rec_slot      (rec_slot),
    .rec_word      (rec_word),
    .stat_write    (stat_write),
    .stat_count    (stat_count),
    .stat_framing  (stat_framing),
    .stat_reset    (stat_reset),
    .stat_occasion (stat_occasion)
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

  // ==========================================================================
  // Live settings: a version that moves every few control cycles
  // ==========================================================================
  bit settings_moving = 1'b1;

  always @(posedge ctrl_clk) begin
    if (ctrl_rst)
      version <= #1 32'd0;
    else if (settings_moving && $urandom_range(2) == 0)
      version <= #1 version + 32'd1;
  end

  function automatic bit snapshot_consistent();
    logic [31:0] v;
    v = cfg_threshold;
    return cfg_ref_slot == v[2:0] && cfg_max_paths == {1'b0, v[1:0]} + 3'd1
        && cfg_ratio == (v ^ 32'hA5A5_A5A5) && cfg_q_phase == ~v && cfg_q_rate == v * 32'd3
        && cfg_r_meas == {v[15:0], v[31:16]};
  endfunction

  // ==========================================================================
  // Snapshot requester and monitor
  // ==========================================================================
  bit          request_outstanding = 1'b0;
  bit          settings_held = 1'b0;
  logic [31:0] version_at_request;
  logic [31:0] held_threshold;
  int          snapshots_done = 0;
  bit          control_reset_since_request = 1'b0;

  // Monitors start late in the power-up resets, because the state before
  // the first reset edge is arbitrary.
  bit compute_up = 1'b0;
  bit control_up = 1'b0;

  always @(posedge clk) begin
    if (rst || !compute_up) begin
      request_outstanding = 1'b0;
      settings_held       = 1'b0;
    end else begin
      if (cfg_done) begin
        if (!request_outstanding) begin
          fail("cfg_done without a request");
        end else begin
          snapshots_done++;
          if (!snapshot_consistent())
            fail($sformatf("torn snapshot: threshold %h ratio %h q_phase %h q_rate %h r_meas %h",
                           cfg_threshold, cfg_ratio, cfg_q_phase, cfg_q_rate, cfg_r_meas));
          if (!control_reset_since_request && cfg_threshold < version_at_request)
            fail($sformatf("stale snapshot %0d, request saw %0d", cfg_threshold, version_at_request));
        end
        request_outstanding = 1'b0;
        settings_held       = 1'b1;
        held_threshold      = cfg_threshold;
      end else if (settings_held && (cfg_threshold != held_threshold || !snapshot_consistent())) begin
        fail("settings moved while held");
      end
      if (cfg_request) begin
        request_outstanding = 1'b1;
        settings_held       = 1'b0;
        version_at_request  = version;
        control_reset_since_request = 1'b0;
      end
    end
  end

  always @(posedge ctrl_clk)
    if (ctrl_rst)
      control_reset_since_request = 1'b1;

  task automatic request_snapshot();
    @(posedge clk);
    cfg_request <= #1 1'b1;
    @(posedge clk);
    cfg_request <= #1 1'b0;
  endtask

  // Returns 1 when the request finished, 0 when a compute reset dropped it.
  task automatic wait_snapshot(input int limit, output bit finished);
    int waited;
    waited = 0;
    @(posedge clk);
    while (request_outstanding && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    finished = !request_outstanding;
    if (request_outstanding)
      fail($sformatf("snapshot request hung for %0d cycles", waited));
  endtask

  // ==========================================================================
  // Record traffic and control-side mirror
  // ==========================================================================
  bit          traffic = 1'b0;
  bit          traffic_last = 1'b0;
  int          record_percent = 10;
  logic [31:0] sequence_number = 32'd1;
  logic [63:0] latest [8];
  bit          latest_valid [8];
  logic [31:0] delivered_sequence [8];
  logic [63:0] mirror [8];
  logic [15:0] mirror_count = '0;
  int          occasions = 0;
  int          framing_sent = 0;
  int          framing_delivered = 0;
  int          occasion_sent = 0;
  int          occasion_delivered = 0;
  int          reset_events = 0;
  int          deliveries = 0;

  function automatic logic [63:0] make_record(input logic [31:0] number, input logic [2:0] slot);
    logic [31:0] hash;
    hash = number * 32'h9E37_79B1;
    return {hash[28:22], slot, hash[21:0], number};
  endfunction

  always @(posedge clk) begin
    if (rst) begin
      for (int s = 0; s < 8; s++) latest_valid[s] = 1'b0;
      occasions = 0;
    end else begin
      if (record_valid) begin
        latest[record_word[56:54]]       = record_word;
        latest_valid[record_word[56:54]] = 1'b1;
      end
      if (occasion_done) begin
        occasions++;
        occasion_sent++;
      end
      if (framing_error)
        framing_sent++;
    end
    if (traffic) begin
      logic [2:0] slot;
      slot = 3'($urandom);
      record_valid  <= #1 ($urandom_range(99) < record_percent);
      record_word   <= #1 make_record(sequence_number, slot);
      framing_error <= #1 ($urandom_range(199) == 0);
      occasion_done <= #1 ($urandom_range(199) == 0);
      sequence_number = sequence_number + 1;
    end else if (traffic_last) begin
      record_valid  <= #1 1'b0;
      framing_error <= #1 1'b0;
      occasion_done <= #1 1'b0;
    end
    traffic_last = traffic;
  end

  always @(posedge ctrl_clk) begin
    if (ctrl_rst || !control_up) begin
      for (int s = 0; s < 8; s++) begin
        mirror[s]             = '0;
        delivered_sequence[s] = '0;
      end
      mirror_count = '0;
    end else begin
      if (rec_write) begin
        deliveries++;
        if (rec_word[56:54] != rec_slot || rec_word != make_record(rec_word[31:0], rec_slot))
          fail($sformatf("torn record %h for slot %0d", rec_word, rec_slot));
        else if (rec_word[31:0] < delivered_sequence[rec_slot])
          fail($sformatf("record of slot %0d went back from %0d to %0d", rec_slot,
                         delivered_sequence[rec_slot], rec_word[31:0]));
        mirror[rec_slot]             = rec_word;
        delivered_sequence[rec_slot] = rec_word[31:0];
      end
      if (stat_write) begin
        mirror_count = stat_count;
        if (stat_framing)  framing_delivered++;
        if (stat_occasion) occasion_delivered++;
        if (stat_reset)    reset_events++;
      end
      if (rec_write && stat_write)
        fail("record and status delivered together");
    end
  end

  // ==========================================================================
  // Qualified data held still
  // ==========================================================================
  // Each side's source register must not move while the other side may
  // sample it. Sampled on falling edges, clear of the register updates.
  logic         snapshot_ack_last = 1'b0;
  logic [165:0] snapshot_last;
  logic         message_busy_last = 1'b0;
  logic [67:0]  message_last;

  always @(negedge ctrl_clk) begin
    if (control_up && snapshot_ack_last && snapshot.acknowledge_q && snapshot.snapshot_q != snapshot_last)
      fail("snapshot register moved while acknowledged");
    snapshot_ack_last = snapshot.acknowledge_q;
    snapshot_last     = snapshot.snapshot_q;
  end

  always @(negedge clk) begin
    logic        busy;
    logic [67:0] message;
    busy    = records.message_request_q || records.message_acknowledge_sync;
    message = {records.holding_kind_q, records.holding_slot_q, records.holding_payload_q};
    if (compute_up && message_busy_last && busy && message != message_last)
      fail("record holding register moved during a transfer");
    message_busy_last = busy;
    message_last      = message;
  end

  // ==========================================================================
  // Helpers
  // ==========================================================================
  task automatic shift_phase();
    ctrl_extra = $urandom_range(0, 1016) + $urandom_range(0, 999) / 1000.0;
  endtask

  task automatic pulse_compute_reset();
    rst_n = 1'b0;
    #(RESET_MINIMUM);
    rst_n = 1'b1;
  endtask

  task automatic pulse_control_reset();
    ctrl_rst_n = 1'b0;
    #(RESET_MINIMUM);
    ctrl_rst_n = 1'b1;
  endtask

  task automatic at_control_cycle(input int cycles);
    repeat (cycles) @(posedge ctrl_clk);
    #($urandom_range(0, 4068));
  endtask

  task automatic quiet(input int control_cycles);
    traffic = 1'b0;
    repeat (control_cycles) @(posedge ctrl_clk);
  endtask

  // every record sent since the last compute reset must be mirrored
  task automatic check_mirrors(input string what);
    for (int s = 0; s < 8; s++)
      if (latest_valid[s] && mirror[s] != latest[s])
        fail($sformatf("%s: slot %0d mirrors %h, last sent %h", what, s, mirror[s], latest[s]));
    if (mirror_count != 16'(occasions))
      fail($sformatf("%s: occasion count mirrors %0d, expected %0d", what, mirror_count, occasions));
  endtask

  task automatic fresh_round(input string what);
    for (int s = 0; s < 8; s++) begin
      @(posedge clk);
      record_valid <= #1 1'b1;
      record_word  <= #1 make_record(sequence_number, 3'(s));
      sequence_number = sequence_number + 1;
      @(posedge clk);
      record_valid <= #1 1'b0;
    end
    quiet(120);
    for (int s = 0; s < 8; s++)
      if (!latest_valid[s])
        fail($sformatf("%s: fresh record of slot %0d not stored", what, s));
    check_mirrors(what);
  endtask

  task automatic finish_group(input string name);
    if (errors == group_errors_base) begin
      checks_passed++;
      $display("PASS %s (snapshots %0d, record deliveries %0d)", name, snapshots_done, deliveries);
    end else begin
      checks_failed++;
      $display("FAIL %s", name);
    end
    group_errors_base = errors;
    snapshots_done = 0;
    deliveries     = 0;
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================
  initial begin
    bit finished;
    int base;

    #(RESET_MINIMUM);
    compute_up = 1'b1;
    control_up = 1'b1;
    fork
      begin #($urandom_range(0, 3000)); rst_n = 1'b1; end
      begin #($urandom_range(0, 3000)); ctrl_rst_n = 1'b1; end
    join
    quiet(40);

    // ------------------------------------------------------------------------
    // Power-up status and plain snapshots
    // ------------------------------------------------------------------------
    if (reset_events != 1)
      fail($sformatf("%0d compute reset events after power-up, expected 1", reset_events));
    for (int n = 0; n < 200; n++) begin
      if (n % 8 == 0)
        shift_phase();
      request_snapshot();
      wait_snapshot(100, finished);
      repeat ($urandom_range(0, 12)) @(posedge clk);
    end
    finish_group("power-up and snapshots with moving settings");

    // ------------------------------------------------------------------------
    // Snapshot with a reset in each control cycle of the transfer
    // ------------------------------------------------------------------------
    for (int kind = 0; kind < 3; kind++) begin
      for (int cycle = 0; cycle < 12; cycle++) begin
        for (int phase = 0; phase < 3; phase++) begin
          shift_phase();
          request_snapshot();
          fork
            begin
              at_control_cycle(cycle);
              if (kind == 0)
                pulse_control_reset();
              else if (kind == 1)
                pulse_compute_reset();
              else
                fork
                  pulse_control_reset();
                  begin #($urandom_range(0, 4069)); pulse_compute_reset(); end
                join
            end
            wait_snapshot(600, finished);
          join
          repeat (12) @(posedge ctrl_clk);
          // the block recovers: a new request finishes with a whole snapshot
          request_snapshot();
          wait_snapshot(100, finished);
          if (!finished)
            fail($sformatf("no recovery after reset kind %0d in control cycle %0d", kind, cycle));
        end
      end
      finish_group(kind == 0 ? "snapshot with a control reset in each transfer cycle"
                 : kind == 1 ? "snapshot with a compute reset in each transfer cycle"
                 :             "snapshot with both resets in each transfer cycle");
    end

    // ------------------------------------------------------------------------
    // Records without resets
    // ------------------------------------------------------------------------
    base = framing_sent;
    traffic = 1'b1;
    repeat (3000) @(posedge ctrl_clk);
    quiet(150);
    check_mirrors("records in traffic");
    if (framing_sent > base && framing_delivered == 0)
      fail("framing errors never reached the control side");
    if (occasion_delivered == 0 || occasion_delivered > occasion_sent)
      fail($sformatf("%0d occasion events for %0d occasions", occasion_delivered, occasion_sent));
    finish_group("records, count and events in traffic");

    // ------------------------------------------------------------------------
    // Control reset between occasions refreshes the mirrors
    // ------------------------------------------------------------------------
    base = reset_events;
    pulse_control_reset();
    quiet(150);
    check_mirrors("refresh after a control reset");
    if (reset_events != base)
      fail("a control reset alone reported a compute reset");
    finish_group("refresh after a control reset");

    // ------------------------------------------------------------------------
    // Resets in each control cycle of a record transfer
    // ------------------------------------------------------------------------
    for (int kind = 0; kind < 3; kind++) begin
      for (int cycle = 0; cycle < 12; cycle++) begin
        for (int phase = 0; phase < 2; phase++) begin
          shift_phase();
          base = reset_events;
          @(posedge clk);
          record_valid <= #1 1'b1;
          record_word  <= #1 make_record(sequence_number, 3'($urandom));
          sequence_number = sequence_number + 1;
          @(posedge clk);
          record_valid <= #1 1'b0;
          at_control_cycle(cycle);
          if (kind == 0)
            pulse_control_reset();
          else if (kind == 1)
            pulse_compute_reset();
          else
            fork
              pulse_compute_reset();
              begin #($urandom_range(0, 4069)); pulse_control_reset(); end
            join
          quiet(100);
          if (kind != 0 && reset_events == base)
            fail($sformatf("no compute reset event after reset in control cycle %0d", cycle));
          check_mirrors($sformatf("record with reset kind %0d in control cycle %0d", kind, cycle));
          if (kind == 0 && deliveries == 0)
            fail("no record delivered around a control reset");
        end
      end
      fresh_round("fresh records after resets");
      finish_group(kind == 0 ? "records with a control reset in each transfer cycle"
                 : kind == 1 ? "records with a compute reset in each transfer cycle"
                 :             "records with both resets in each transfer cycle");
    end

    // ------------------------------------------------------------------------
    // Soak: traffic on both crossings and resets at random times
    // ------------------------------------------------------------------------
    traffic = 1'b1;
    for (int n = 0; n < 150; n++) begin
      int choice;
      shift_phase();
      traffic = 1'b1;
      fork
        begin
          request_snapshot();
          wait_snapshot(600, finished);
        end
        begin
          repeat ($urandom_range(0, 40)) @(posedge ctrl_clk);
          #($urandom_range(0, 4068));
          choice = $urandom_range(3);
          if (choice == 1)
            pulse_control_reset();
          else if (choice == 2)
            pulse_compute_reset();
          else if (choice == 3)
            fork
              pulse_control_reset();
              begin #($urandom_range(0, 30000)); pulse_compute_reset(); end
            join
        end
      join
      repeat (12) @(posedge ctrl_clk);
    end
    quiet(150);
    fresh_round("soak");
    finish_group("soak with resets at random times");

    $display("cdc_tb: %0d passed, %0d failed", checks_passed, checks_failed);
    $finish;
  end

  initial begin
    #500000000;
    $display("ERROR cdc_tb timed out");
    $display("cdc_tb: %0d passed, %0d failed", checks_passed, checks_failed + 1);
    $finish;
  end

endmodule
