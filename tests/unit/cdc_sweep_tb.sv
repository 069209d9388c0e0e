// ----------------------------------------------------------------------------
// cdc_sweep_tb.sv
// Resets swept over every cycle of each crossing transfer
// ----------------------------------------------------------------------------
`timescale 1ps / 1fs

module cdc_sweep_tb;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================
  localparam realtime CLK_HALF       = 508.6265;
  localparam realtime CTRL_HALF      = 2034.5055;
  localparam realtime RESET_MINIMUM  = 8 * 4069.011;
  localparam realtime DELIVERY_LIMIT = 2000000;

  logic    clk = 1'b0;
  logic    ctrl_clk = 1'b0;
  logic    rst_n = 1'b0;
  logic    ctrl_rst_n = 1'b0;
  logic    scan_en = 1'b0;
  realtime ctrl_extra = 0;
  realtime clk_half   = CLK_HALF;
  realtime ctrl_half  = CTRL_HALF;

  always begin
    #(clk_half) clk = 1'b1;
    #(clk_half) clk = 1'b0;
  end

  always begin
    #(ctrl_half + ctrl_extra) ctrl_clk = 1'b1;
    ctrl_extra = 0;
    #(ctrl_half) ctrl_clk = 1'b0;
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
  // Crossings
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
    if (errors - group_errors_base <= 8)
      $display("ERROR %s", message);
  endtask

  // ==========================================================================
  // Live settings and the snapshot monitor
  // ==========================================================================
  // The settings move every control cycle, so a torn or stale snapshot shows.
  always @(posedge ctrl_clk) begin
    if (ctrl_rst)
      version <= #1 32'd0;
    else
      version <= #1 version + 32'd1;
  end

  function automatic bit snapshot_consistent();
    logic [31:0] v;
    v = cfg_threshold;
    return cfg_ref_slot == v[2:0] && cfg_max_paths == {1'b0, v[1:0]} + 3'd1
        && cfg_ratio == (v ^ 32'hA5A5_A5A5) && cfg_q_phase == ~v && cfg_q_rate == v * 32'd3
        && cfg_r_meas == {v[15:0], v[31:16]};
  endfunction

  bit          request_outstanding = 1'b0;
  bit          settings_held = 1'b0;
  logic [31:0] version_at_request;
  logic [31:0] held_threshold;
  bit          control_reset_since_request = 1'b0;
  bit          monitors_on = 1'b0;

  always @(posedge clk) begin
    if (rst || !monitors_on) begin
      request_outstanding = 1'b0;
      settings_held       = 1'b0;
    end else begin
      if (cfg_done) begin
        if (!request_outstanding) begin
          fail("cfg_done without a request");
        end else begin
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

  // ==========================================================================
  // Records and the control-side mirror
  // ==========================================================================
  logic [31:0] sequence_number = 32'd1;
  logic [63:0] latest [8];
  bit          latest_valid [8];
  logic [31:0] delivered_sequence [8];
  logic [63:0] mirror [8];

  function automatic logic [63:0] make_record(input logic [31:0] number, input logic [2:0] slot);
    logic [31:0] hash;
    hash = number * 32'h9E37_79B1;
    return {hash[28:22], slot, hash[21:0], number};
  endfunction

  // The record or event of the current point, taken while the compute
  // domain is out of reset, is owed to the control side.
  logic [63:0] offered_word        = '0;
  bit          offered_taken       = 1'b0;
  bit          event_taken         = 1'b0;
  bit          event_delivered     = 1'b0;
  bit          point_control_reset = 1'b0;
  bit          stale_delivered     = 1'b0;

  always @(posedge clk) begin
    if (rst) begin
      for (int s = 0; s < 8; s++) latest_valid[s] = 1'b0;
    end else begin
      if (record_valid) begin
        latest[record_word[56:54]]       = record_word;
        latest_valid[record_word[56:54]] = 1'b1;
        if (record_word == offered_word) offered_taken = 1'b1;
      end
      if (framing_error && occasion_done) event_taken = 1'b1;
    end
  end

  always @(posedge ctrl_clk) begin
    if (ctrl_rst || !monitors_on) begin
      for (int s = 0; s < 8; s++) begin
        mirror[s]             = '0;
        delivered_sequence[s] = '0;
      end
    end else begin
      if (rec_write) begin
        if (rec_word[56:54] != rec_slot || rec_word != make_record(rec_word[31:0], rec_slot))
          fail($sformatf("torn record %h for slot %0d", rec_word, rec_slot));
        else if (rec_word[31:0] < delivered_sequence[rec_slot])
          fail($sformatf("record of slot %0d went back from %0d to %0d", rec_slot,
                         delivered_sequence[rec_slot], rec_word[31:0]));
        mirror[rec_slot]             = rec_word;
        delivered_sequence[rec_slot] = rec_word[31:0];
        if (offered_taken && rec_word == offered_word && point_control_reset)
          stale_delivered = 1'b1;
      end
      if (stat_write && stat_framing && stat_occasion && event_taken) begin
        event_delivered = 1'b1;
        if (point_control_reset) stale_delivered = 1'b1;
      end
      if (stat_write && stat_reset && rst)
        fail($sformatf("compute reset reported at %0.3f ns while the compute reset is still asserted",
                       $realtime / 1000.0));
      if (rec_write && stat_write)
        fail("record and status delivered together");
    end
  end

  always @(posedge ctrl_clk)
    if (ctrl_rst)
      point_control_reset = 1'b1;

  // Qualified data held still while the other side may sample it
  logic         snapshot_ack_last = 1'b0;
  logic [165:0] snapshot_last;
  logic         message_busy_last = 1'b0;
  logic [67:0]  message_last;

  always @(negedge ctrl_clk) begin
    if (monitors_on && snapshot_ack_last && snapshot.acknowledge_q && snapshot.snapshot_q != snapshot_last)
      fail("snapshot register moved while acknowledged");
    snapshot_ack_last = snapshot.acknowledge_q;
    snapshot_last     = snapshot.snapshot_q;
  end

  always @(negedge clk) begin
    logic        busy;
    logic [67:0] message;
    busy    = records.message_request_q || records.message_acknowledge_sync;
    message = {records.holding_kind_q, records.holding_slot_q, records.holding_payload_q};
    if (monitors_on && message_busy_last && busy && message != message_last)
      fail("record holding register moved during a transfer");
    message_busy_last = busy;
    message_last      = message;
  end

  // A holding register may change only while the receiving side's request
  // or acknowledge synchronizer, first stage included, reads low. Otherwise
  // the capturing edge can take a word that is still moving.
  always @(records.holding_kind_q, records.holding_slot_q, records.holding_payload_q)
    if (monitors_on && (records.message_request_synchronizer.stage1_q
                        || records.message_request_synchronizer.stage2_q))
      fail($sformatf("record holding register changed at %0.3f ns to kind %0d slot %0d payload %h while the control side's request synchronizer read %b%b (ctrl_rst %b, rst %b)",
                     $realtime / 1000.0, records.holding_kind_q, records.holding_slot_q, records.holding_payload_q,
                     records.message_request_synchronizer.stage1_q, records.message_request_synchronizer.stage2_q,
                     ctrl_rst, rst));

  always @(snapshot.snapshot_q)
    if (monitors_on && (snapshot.acknowledge_synchronizer.stage1_q || snapshot.acknowledge_synchronizer.stage2_q))
      fail($sformatf("snapshot register changed at %0.3f ns while the compute side's acknowledge synchronizer read %b%b (ctrl_rst %b, rst %b)",
                     $realtime / 1000.0, snapshot.acknowledge_synchronizer.stage1_q,
                     snapshot.acknowledge_synchronizer.stage2_q, ctrl_rst, rst));

  // ==========================================================================
  // Transfer and reset timing
  // ==========================================================================
  // Each transfer runs from the rise of its request flop to the fall of the
  // synchronized acknowledge at the requester. Positions are counted in
  // rising edges of each clock, sampled just after the edge.
  localparam int SNAPSHOT = 0;
  localparam int RECORD   = 1;
  localparam int REFRESH  = 2;
  localparam int EVENT    = 3;

  localparam int KIND_CONTROL = 0;
  localparam int KIND_COMPUTE = 1;
  localparam int KIND_BOTH    = 2;

  int transfer = SNAPSHOT;

  int clk_edges = 0;
  int ctrl_edges = 0;

  function automatic bit request_level();
    case (transfer)
      SNAPSHOT: return snapshot.request_q;
      REFRESH:  return records.refresh_request_q;
      default:  return records.message_request_q;
    endcase
  endfunction

  function automatic bit acknowledge_level();
    case (transfer)
      SNAPSHOT: return snapshot.acknowledge_sync;
      REFRESH:  return records.refresh_acknowledge_sync;
      default:  return records.message_acknowledge_sync;
    endcase
  endfunction

  bit watching = 1'b0;
  bit request_seen;
  bit acknowledge_seen;
  bit finished_seen;
  bit compute_reset_seen;
  bit control_reset_seen;
  int rise_clk;
  int rise_ctrl;
  int end_clk;
  int end_ctrl;
  int compute_reset_clk;
  int control_reset_ctrl;

  task automatic watch_start();
    request_seen       = 1'b0;
    acknowledge_seen   = 1'b0;
    finished_seen      = 1'b0;
    compute_reset_seen = 1'b0;
    control_reset_seen = 1'b0;
    watching           = 1'b1;
  endtask

  task automatic watch_sample();
    if (!watching) return;
    if (!request_seen && request_level()) begin
      request_seen = 1'b1;
      rise_clk     = clk_edges;
      rise_ctrl    = ctrl_edges;
    end
    if (request_seen && acknowledge_level()) acknowledge_seen = 1'b1;
    if (acknowledge_seen && !finished_seen && !acknowledge_level()) begin
      finished_seen = 1'b1;
      end_clk       = clk_edges;
      end_ctrl      = ctrl_edges;
    end
    if (!compute_reset_seen && rst && !rst_last) begin
      compute_reset_seen = 1'b1;
      compute_reset_clk  = clk_edges;
    end
    if (!control_reset_seen && ctrl_rst && !ctrl_rst_last) begin
      control_reset_seen = 1'b1;
      control_reset_ctrl = ctrl_edges;
    end
  endtask

  logic rst_last = 1'b1;
  logic ctrl_rst_last = 1'b1;

  always @(posedge clk) begin
    clk_edges++;
    #1;
    watch_sample();
    rst_last = rst;
  end

  always @(posedge ctrl_clk) begin
    ctrl_edges++;
    #1;
    watch_sample();
    ctrl_rst_last = ctrl_rst;
  end

  // ==========================================================================
  // Helpers
  // ==========================================================================
  task automatic shift_phase();
    ctrl_extra = $urandom_range(0, 1016) + $urandom_range(0, 999) / 1000.0;
  endtask

  task automatic request_snapshot();
    @(negedge clk);
    cfg_request = 1'b1;
    @(negedge clk);
    cfg_request = 1'b0;
  endtask

  task automatic send_record(input logic [2:0] slot);
    @(negedge clk);
    record_valid    = 1'b1;
    record_word     = make_record(sequence_number, slot);
    sequence_number = sequence_number + 1;
    @(negedge clk);
    record_valid = 1'b0;
  endtask

  // A framing error and an occasion end in one cycle make one status event.
  task automatic send_event();
    @(negedge clk);
    framing_error = 1'b1;
    occasion_done = 1'b1;
    @(negedge clk);
    framing_error = 1'b0;
    occasion_done = 1'b0;
  endtask

  task automatic control_reset_now();
    ctrl_rst_n = 1'b0;
    #(RESET_MINIMUM);
    ctrl_rst_n = 1'b1;
  endtask

  task automatic start_transfer();
    case (transfer)
      SNAPSHOT: request_snapshot();
      RECORD: begin
        offered_word = make_record(sequence_number, 3'($urandom));
        send_record(offered_word[56:54]);
      end
      EVENT:    send_event();
      default:  control_reset_now();
    endcase
  endtask

  realtime reset_released_at = 0;

  // The reset input falls 1 ps after a falling edge of its own clock, so its
  // synchronizer acts on a known edge.
  task automatic reset_after(input int kind, input int edges);
    if (kind == KIND_CONTROL) begin
      repeat (edges + 1) @(negedge ctrl_clk);
      #1;
      fork
        control_reset_now();
      join
    end else begin
      repeat (edges + 1) @(negedge clk);
      #1;
      fork
        begin
          rst_n = 1'b0;
          #(RESET_MINIMUM);
          rst_n = 1'b1;
        end
        if (kind == KIND_BOTH) control_reset_now();
      join
    end
    reset_released_at = $realtime;
  endtask

  task automatic settle(input int control_cycles);
    repeat (control_cycles) @(posedge ctrl_clk);
  endtask

  // The crossings recover: a new snapshot completes whole, and a record of
  // every slot reaches its mirror.
  task automatic check_recovery(input string what);
    int waited;
    request_snapshot();
    waited = 0;
    @(posedge clk);
    while (request_outstanding && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    if (request_outstanding) fail($sformatf("%s: snapshot request hung for %0d cycles", what, waited));
    for (int s = 0; s < 8; s++) send_record(3'(s));
    settle(150);
    for (int s = 0; s < 8; s++)
      if (latest_valid[s] && mirror[s] != latest[s])
        fail($sformatf("%s: slot %0d mirrors %h, last sent %h", what, s, mirror[s], latest[s]));
  endtask

  task automatic point_start();
    offered_taken       = 1'b0;
    event_taken         = 1'b0;
    event_delivered     = 1'b0;
    stale_delivered     = 1'b0;
    point_control_reset = 1'b0;
  endtask

  function automatic bit owed_arrived();
    if (transfer == RECORD) return mirror[offered_word[56:54]] == offered_word;
    return event_delivered;
  endfunction

  // The record or event whose transfer a reset met must itself reach the
  // control side within 2 us of the end of that reset, even if a control
  // reset has cleared the mirror meanwhile. Both resets together count as a
  // power-up, after which nothing from before may arrive.
  task automatic check_interrupted(input int kind, input string what);
    realtime deadline;
    string   item;
    if (transfer != RECORD && transfer != EVENT) return;
    if (transfer == RECORD && !offered_taken) return;
    if (transfer == EVENT && !event_taken) return;
    if (transfer == RECORD) item = $sformatf("record %0d of slot %0d", offered_word[31:0], offered_word[56:54]);
    else item = "framing and occasion event";

    if (kind == KIND_BOTH) begin
      settle(100);
      if (stale_delivered)
        fail($sformatf("%s: %s delivered after both resets (released at %0.3f ns)", what, item,
                       reset_released_at / 1000.0));
      return;
    end

    deadline = reset_released_at + DELIVERY_LIMIT;
    while (!owed_arrived() && $realtime < deadline) @(posedge ctrl_clk);
    if (!owed_arrived())
      fail($sformatf("%s: %s not at the control side 2 us after the reset ended at %0.3f ns%s", what, item,
                     reset_released_at / 1000.0,
                     (transfer == RECORD) ? $sformatf(" (mirror holds %h)", mirror[offered_word[56:54]]) : ""));
  endtask

  // Length of an undisturbed transfer, in edges of each clock
  int length_clk [4];
  int length_ctrl [4];

  task automatic measure_transfer(input int which);
    transfer = which;
    if (which == REFRESH) begin
      start_transfer();
      watch_start();
    end else begin
      watch_start();
      start_transfer();
    end
    settle(40);
    watching = 1'b0;
    if (!finished_seen) begin
      fail($sformatf("transfer %0d did not finish without a reset", which));
      length_clk[which] = 0;
      length_ctrl[which] = 0;
    end else begin
      length_clk[which]  = end_clk - rise_clk;
      length_ctrl[which] = end_ctrl - rise_ctrl;
    end
    $display("transfer %0d: %0d clk and %0d ctrl_clk edges from request to acknowledge fall", which,
             length_clk[which], length_ctrl[which]);
  endtask

  // Sweeps one reset kind over one transfer, one edge of the reset's own
  // clock per point, and twice with another phase between the clocks. The
  // phase stays put within a pass, so that consecutive points act on
  // consecutive edges. A negative point starts the reset first and the
  // transfer that many edges later. Every edge from the request rise to the
  // end of an undisturbed transfer must see the synchronized reset act, or
  // the sweep itself fails.
  localparam int LEAD = 3;

  task automatic sweep(input int which, input int kind, input string name);
    int  span;
    int  position;
    bit  hit [64];
    int  missing;
    string missed;
    transfer = which;
    span = (kind == KIND_CONTROL) ? length_ctrl[which] : length_clk[which];
    for (int i = 0; i < 64; i++) hit[i] = 1'b0;
    repeat (2) begin
      shift_phase();
      settle(2);
      for (int point = (which == REFRESH) ? 0 : -LEAD; point < span + 6; point++) begin
        // A refresh starts when a control reset ends, so the swept reset
        // counts its edges from that release.
        point_start();
        if (which == REFRESH) begin
          start_transfer();
          watch_start();
          reset_after(kind, point);
        end else if (point < 0) begin
          watch_start();
          fork
            reset_after(kind, 0);
            begin
              if (kind == KIND_CONTROL) repeat (-point) @(negedge ctrl_clk);
              else repeat (-point) @(negedge clk);
              start_transfer();
            end
          join
        end else begin
          watch_start();
          fork
            start_transfer();
            reset_after(kind, point);
          join
        end
        settle(12);
        watching = 1'b0;
        if (request_seen) begin
          position = (kind == KIND_CONTROL) ? control_reset_ctrl - rise_ctrl : compute_reset_clk - rise_clk;
          if (position >= 0 && position < 64) hit[position] = 1'b1;
        end
        check_interrupted(kind, $sformatf("%s, point %0d", name, point));
        check_recovery($sformatf("%s, point %0d", name, point));
      end
    end
    missing = 0;
    missed = "";
    for (int i = 0; i < span && i < 64; i++)
      if (!hit[i]) begin
        missing++;
        missed = {missed, $sformatf(" %0d", i)};
      end
    if (missing > 0) fail($sformatf("%s: no reset acted at transfer edges%s", name, missed));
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
  // Record transfer with a compute reset after it
  // ==========================================================================
  // The clocks run at 1,016 and 4,068 ps, so that the control edges keep a
  // steady phase against the record over each point.
  realtime last_clk_fall = 0;

  always @(negedge clk)
    last_clk_fall = $realtime;

  // Stretches one low phase of ctrl_clk so that its rises fall at offset
  // after a later falling edge of clk, and returns the time of that edge.
  task automatic place_control_phase(input realtime offset, output realtime target);
    realtime rise;
    realtime clk_period;
    realtime ctrl_period;
    realtime extra;
    clk_period  = 2 * clk_half;
    ctrl_period = 2 * ctrl_half;
    @(posedge ctrl_clk);
    rise = $realtime;
    #1;
    target = last_clk_fall + clk_period * $ceil((rise + 2 * ctrl_period - last_clk_fall) / clk_period);
    extra  = target + offset - rise - ctrl_period;
    ctrl_extra = extra - ctrl_period * $floor(extra / ctrl_period);
  endtask

  // The synchronized reset rises at the delay-th rising edge of clk after
  // record_valid falls and stays high for 40 cycles.
  task automatic record_then_compute_reset(input int delay, input int phase);
    realtime target;
    string   what;
    what     = $sformatf("record, compute reset %0d cycles after it, control phase %0d/16", delay, phase);
    transfer = RECORD;
    point_start();
    place_control_phase(phase * 2 * ctrl_half / 16, target);
    while ($realtime < target - 1) @(negedge clk);

    offered_word    = make_record(sequence_number, 3'd3);
    sequence_number = sequence_number + 1;
    record_valid    = 1'b1;
    record_word     = offered_word;
    @(negedge clk);
    record_valid = 1'b0;

    repeat (delay - 2) @(negedge clk);
    #1;
    rst_n = 1'b0;
    #(40 * 2 * clk_half);
    rst_n = 1'b1;
    reset_released_at = $realtime;

    settle(12);
    if (!offered_taken) fail({what, ": record not taken"});
    check_interrupted(KIND_COMPUTE, what);
    check_recovery(what);
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================
  string transfer_name [4] = '{"snapshot", "record", "refresh", "status event"};
  string kind_name [3] = '{"control reset", "compute reset", "both resets"};

  initial begin
    #(RESET_MINIMUM);
    fork
      begin #($urandom_range(0, 3000)); rst_n = 1'b1; end
      begin #($urandom_range(0, 3000)); ctrl_rst_n = 1'b1; end
    join
    settle(40);
    monitors_on = 1'b1;
    check_recovery("after power-up");

    for (int which = 0; which < 4; which++) measure_transfer(which);
    finish_group("undisturbed transfers");

    for (int which = 0; which < 4; which++) begin
      for (int kind = 0; kind < 3; kind++) begin
        sweep(which, kind, $sformatf("%s with a %s", transfer_name[which], kind_name[kind]));
        finish_group($sformatf("%s transfer with a %s in each cycle", transfer_name[which], kind_name[kind]));
      end
    end

    clk_half  = 508;
    ctrl_half = 2034;
    settle(4);
    for (int delay = 2; delay <= 8; delay++)
      for (int phase = 0; phase < 16; phase++)
        record_then_compute_reset(delay, phase);
    finish_group("record transfer with a compute reset 2 to 8 cycles after it, 16 control phases");
    clk_half  = CLK_HALF;
    ctrl_half = CTRL_HALF;

    $display("cdc_sweep_tb: %0d passed, %0d failed", checks_passed, checks_failed);
    $finish;
  end

  initial begin
    #10000000000;
    $display("ERROR cdc_sweep_tb timed out");
    $display("cdc_sweep_tb: %0d passed, %0d failed", checks_passed, checks_failed + 1);
    $finish;
  end

endmodule
