// ----------------------------------------------------------------------------
// agadir_cpm_tb.sv
// Self-checking top-level testbench of agadir_cpm
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module agadir_cpm_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================
  localparam int          SCRIPT_DEPTH      = 1 << 16;
  localparam int          EXPECT_DEPTH      = 1 << 12;
  localparam logic [63:0] END_OF_EXPECT     = 64'hFFFF_FFFF_FFFF_FFFF;
  localparam real         CTRL_PERIOD_NS    = 4.069011;
  localparam int          RESET_CTRL_CYCLES = 8;
  localparam int          SYNC_EDGES        = 3;
  localparam int          STALL_LIMIT       = 400000;
  localparam int          REG_TIMEOUT       = 2000;
  localparam int          ERROR_LIMIT       = 12;

  localparam logic [3:0]  OP_BEAT  = 4'h0;
  localparam logic [3:0]  OP_IDLE  = 4'h1;
  localparam logic [3:0]  OP_WRITE = 4'h2;
  localparam logic [3:0]  OP_DRAIN = 4'h3;
  localparam logic [3:0]  OP_READ  = 4'h4;
  localparam logic [3:0]  OP_END   = 4'hF;

  localparam logic [11:0] ADDR_ID          = 12'h000;
  localparam logic [11:0] ADDR_CAPABILITY  = 12'h004;
  localparam logic [11:0] ADDR_REF_SLOT    = 12'h010;
  localparam logic [11:0] ADDR_MAX_PATHS   = 12'h014;
  localparam logic [11:0] ADDR_THRESHOLD   = 12'h018;
  localparam logic [11:0] ADDR_RATIO       = 12'h01C;
  localparam logic [11:0] ADDR_Q_PHASE     = 12'h020;
  localparam logic [11:0] ADDR_Q_RATE      = 12'h024;
  localparam logic [11:0] ADDR_R_MEAS      = 12'h028;
  localparam logic [11:0] ADDR_STATUS      = 12'h030;
  localparam logic [11:0] ADDR_IRQ_STATUS  = 12'h034;
  localparam logic [11:0] ADDR_IRQ_ENABLE  = 12'h038;
  localparam logic [11:0] ADDR_RECORD      = 12'h100;

  localparam logic [31:0] ID_VALUE         = 32'h4350_4D01;
  localparam logic [31:0] DEFAULT_REF_SLOT = 32'h0000_0000;
  localparam logic [31:0] DEFAULT_PATHS    = 32'h0000_0004;
  localparam logic [31:0] DEFAULT_THRESH   = 32'h0000_0100;
  localparam logic [31:0] DEFAULT_RATIO    = 32'h3E80_0000;
  localparam logic [31:0] DEFAULT_Q_PHASE  = 32'h3727_C5AC;
  localparam logic [31:0] DEFAULT_Q_RATE   = 32'h3586_37BD;
  localparam logic [31:0] DEFAULT_R_MEAS   = 32'h3A83_126F;

  localparam int          MEAS_ALWAYS = 0;
  localparam int          MEAS_RANDOM = 1;
  localparam int          MEAS_HOLD   = 2;

  localparam int          RANDOM_CHANNEL = 0;
  localparam int          RANDOM_MEAS    = 1;
  localparam int          RANDOM_REG     = 2;
  localparam int          RANDOM_TEST    = 3;

  // ==========================================================================
  // Ports and design
  // ==========================================================================
  logic        clk        = 1'b0;
  logic        ctrl_clk   = 1'b0;
  logic        rst_n      = 1'b0;
  logic        ctrl_rst_n = 1'b0;
  logic        chan_valid = 1'b0;
  logic        chan_ready;
  logic [47:0] chan_data  = '0;
  logic        meas_valid;
  logic        meas_ready = 1'b0;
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
  // Run settings
  // ==========================================================================
  string   test_name      = "workload";
  string   case_list      = "";
  string   case_root      = "tests/cases";
  int      seed           = 1;
  int      repeats        = 0;
  int      window         = 0;
  bit      early_writes   = 1'b0;
  bit      trace          = 1'b0;
  real     clk_period_ns  = 1.017253;
  real     ctrl_offset_ns = 0.0;
  real     reset_length_ns;
  real     watchdog_us    = 2000.0;
  bit      setup_done     = 1'b0;
  int      failures       = 0;

  // ==========================================================================
  // Random numbers
  // ==========================================================================
  // Each stimulus thread draws from its own xorshift state, so a run repeats
  // exactly for a given +seed whatever the simulator does with $urandom.
  int unsigned random_state [4];

  function automatic int unsigned random_next(input int source);
    int unsigned x;
    x = random_state[source];
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    random_state[source] = x;
    return x;
  endfunction

  function automatic int random_range(input int source, input int low, input int high);
    return low + int'(random_next(source) % $unsigned(high - low + 1));
  endfunction

  function automatic real random_fraction(input int source);
    return real'(random_next(source) % 10000) / 10000.0;
  endfunction

  function automatic logic [47:0] random_beat_junk();
    return {16'(random_next(RANDOM_CHANNEL)), random_next(RANDOM_CHANNEL)};
  endfunction

  // ==========================================================================
  // Failure reporting
  // ==========================================================================
  function automatic void note_failure(input string message);
    failures++;
    $display("BENCH FAIL %s: %s (%0.3f ns, clk cycle %0d)", test_name, message, $realtime, clk_cycle);
    if (failures >= ERROR_LIMIT) begin
      $display("BENCH FAIL %s: stopped after %0d failures", test_name, failures);
      $finish;
    end
  endfunction

  function automatic string describe_word(input logic [63:0] word);
    return $sformatf("slot %0d paths %0d delay %0d phase %04x unwrapped %08x flags ref %0d track %0d nopath %0d noref %0d",
                     word[56:54], word[59:57], word[53:48], word[47:32], word[31:0],
                     word[60], word[61], word[62], word[63]);
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================
  realtime clk_start_ns  = 0.0;
  realtime ctrl_start_ns = 0.0;
  longint  clk_cycle     = 0;

  // Edges are placed at absolute times, so the 1 ps rounding of each half
  // period never accumulates into a harmonic relation between the clocks.
  initial begin : clock_compute
    longint half_periods;
    wait (setup_done);
    clk_start_ns = $realtime;
    half_periods = 0;
    forever begin
      half_periods++;
      #(clk_start_ns + real'(half_periods) * clk_period_ns / 2.0 - $realtime);
      clk = ~clk;
    end
  end

  initial begin : clock_control
    longint half_periods;
    wait (setup_done);
    ctrl_start_ns = $realtime + ctrl_offset_ns;
    #(ctrl_offset_ns);
    half_periods = 0;
    forever begin
      half_periods++;
      #(ctrl_start_ns + real'(half_periods) * CTRL_PERIOD_NS / 2.0 - $realtime);
      ctrl_clk = ~ctrl_clk;
    end
  end

  always @(posedge clk) clk_cycle <= clk_cycle + 1;

  function automatic bit near_edge(input real when_ns, input real start_ns, input real half_ns);
    real phase;
    if (when_ns < start_ns) return 1'b0;
    phase = (when_ns - start_ns) - half_ns * $floor((when_ns - start_ns) / half_ns);
    return (phase < 0.012) || (half_ns - phase < 0.012);
  endfunction

  // Falling edges of clk lie at whole periods after its start.
  function automatic bit at_clk_fall();
    real phase;
    phase = ($realtime - clk_start_ns) - clk_period_ns * $floor(($realtime - clk_start_ns) / clk_period_ns);
    return (phase < 0.002) || (clk_period_ns - phase < 0.002);
  endfunction

  function automatic bit clear_of_edges(input real when_ns);
    return !near_edge(when_ns, clk_start_ns, clk_period_ns / 2.0)
        && !near_edge(when_ns, ctrl_start_ns, CTRL_PERIOD_NS / 2.0);
  endfunction

  // ==========================================================================
  // Reset windows seen from the ports
  // ==========================================================================
  // A two-stage synchronizer and an output flop put a port into its reset
  // state at the third edge after the input falls, and keep it there until
  // the third edge after the input rises.
  int  compute_low_edges  = 0;
  int  compute_high_edges = 1000;
  int  control_low_edges  = 0;
  int  control_high_edges = 1000;
  bit  outputs_known      = 1'b0;
  int  compute_resets     = 0;
  int  control_resets     = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      compute_high_edges <= 0;
      if (compute_low_edges < 1000) compute_low_edges <= compute_low_edges + 1;
    end else begin
      if (compute_high_edges < 1000) compute_high_edges <= compute_high_edges + 1;
      if (compute_high_edges >= SYNC_EDGES) compute_low_edges <= 0;
    end
  end

  always @(posedge ctrl_clk) begin
    if (!ctrl_rst_n) begin
      control_high_edges <= 0;
      if (control_low_edges < 1000) control_low_edges <= control_low_edges + 1;
    end else begin
      if (control_high_edges < 1000) control_high_edges <= control_high_edges + 1;
      if (control_high_edges >= SYNC_EDGES) control_low_edges <= 0;
    end
  end

  wire compute_held = (compute_low_edges >= SYNC_EDGES) && (compute_high_edges < SYNC_EDGES);
  wire control_held = (control_low_edges >= SYNC_EDGES) && (control_high_edges < SYNC_EDGES);

  // ==========================================================================
  // Port protocol assertions
  // ==========================================================================
  // Inputs change on falling edges, so every property samples stable values
  // at the rising edge. Outputs are judged only once the power-up reset has
  // acted, because a gate-level start may hold any value before it.
  meas_word_held: assert property (@(posedge clk) disable iff (!rst_n || compute_held)
    (meas_valid && !meas_ready) |=> (meas_valid && $stable(meas_data)))
    else $error("meas_valid or meas_data changed while meas_ready was low");

  compute_reset_quiet: assert property (@(posedge clk)
    compute_held |-> (!chan_ready && !meas_valid))
    else $error("chan_ready or meas_valid high during a compute reset");

  control_reset_quiet: assert property (@(posedge ctrl_clk)
    control_held |-> (!reg_ack && !reg_irq))
    else $error("reg_ack or reg_irq high during a control reset");

  reg_ack_one_cycle: assert property (@(posedge ctrl_clk) disable iff (!outputs_known)
    reg_ack |=> !reg_ack)
    else $error("reg_ack high for more than one cycle");

  reg_ack_requested: assert property (@(posedge ctrl_clk) disable iff (!outputs_known)
    reg_ack |-> ($past(reg_req, 1) && $past(reg_req, 2)))
    else $error("reg_ack without a held request");

  compute_outputs_known: assert property (@(posedge clk) disable iff (!outputs_known)
    !$isunknown({chan_ready, meas_valid}) && (!meas_valid || !$isunknown(meas_data)))
    else $error("unknown value on a compute-domain output");

  control_outputs_known: assert property (@(posedge ctrl_clk) disable iff (!outputs_known)
    !$isunknown({reg_ack, reg_irq}) && (!reg_ack || !$isunknown(reg_rdata)))
    else $error("unknown value on a control-domain output");

  // ==========================================================================
  // Case data
  // ==========================================================================
  logic [63:0] script     [SCRIPT_DEPTH];
  logic [63:0] expected   [EXPECT_DEPTH];
  longint      word_cycle [EXPECT_DEPTH];
  string       case_name      = "";
  int          expected_count = 0;
  int          script_length  = 0;

  task automatic load_case(input string name);
    case_name = name;
    for (int i = 0; i < SCRIPT_DEPTH; i++) script[i] = {OP_END, 60'd0};
    for (int i = 0; i < EXPECT_DEPTH; i++) expected[i] = END_OF_EXPECT;
    $readmemh({case_root, "/", name, "/stream.hex"}, script);
    $readmemh({case_root, "/", name, "/expect.hex"}, expected);
    expected_count = 0;
    while (expected_count < EXPECT_DEPTH && expected[expected_count] != END_OF_EXPECT) expected_count++;
    script_length = 0;
    while (script_length < SCRIPT_DEPTH && script[script_length][63:60] != OP_END) script_length++;
    if (script_length == 0 || script_length >= SCRIPT_DEPTH) note_failure($sformatf("case %s: script not read", name));
    $display("case %s: %0d script lines, %0d expected words", name, script_length, expected_count);
  endtask

  function automatic int first_beat_op();
    for (int i = 0; i < script_length; i++) if (script[i][63:60] == OP_BEAT) return i;
    return -1;
  endfunction

  function automatic int second_occasion_op();
    bit closed = 1'b0;
    for (int i = 0; i < script_length; i++) begin
      if (script[i][63:60] != OP_BEAT) continue;
      if (closed) return i;
      if (script[i][44] && script[i][39:32] == 8'd255) closed = 1'b1;
    end
    return -1;
  endfunction

  function automatic int beats_before_first_write();
    int count = 0;
    for (int i = 0; i < script_length; i++) begin
      if (script[i][63:60] == OP_WRITE && count > 0) return count;
      if (script[i][63:60] == OP_BEAT) count++;
    end
    return count;
  endfunction

  // ==========================================================================
  // Framing tracker
  // ==========================================================================
  // Counts the words that the stream so far must give, from the framing
  // rules alone, so that a drain knows how many words to wait for.
  bit          tracker_discarding     = 1'b1;
  bit          tracker_awaiting       = 1'b0;
  logic [2:0]  tracker_slot           = '0;
  bit          tracker_last_station   = 1'b0;
  int          tracker_next_index     = 0;
  logic [7:0]  tracker_slots          = '0;
  int          tracker_stations       = 0;
  int          tracker_closed_words   = 0;
  int          tracker_words_before   = 0;
  int          tracker_errors         = 0;
  longint      tracker_first_done     = 0;

  function automatic void tracker_reset();
    tracker_discarding   = 1'b1;
    tracker_awaiting     = 1'b0;
    tracker_slots        = '0;
    tracker_stations     = 0;
    tracker_closed_words = 0;
    tracker_words_before = 0;
    tracker_first_done   = 0;
  endfunction

  function automatic void tracker_close();
    if (tracker_stations > 0) begin
      tracker_words_before = tracker_closed_words;
      tracker_closed_words += tracker_stations;
    end
    tracker_stations = 0;
    tracker_slots    = '0;
  endfunction

  function automatic void tracker_beat(input logic [47:0] beat, input longint cycle);
    int         index;
    logic [2:0] slot;
    bit         last_subcarrier;
    bit         last_station;
    bit         reserved;
    index           = int'(beat[39:32]);
    slot            = beat[42:40];
    last_subcarrier = beat[43];
    last_station    = beat[44];
    reserved        = (beat[47:45] != 3'd0);

    if (tracker_discarding) begin
      // after a complete station any beat but index 0 is a stray beat
      if (index != 0) begin
        if (tracker_awaiting) begin
          tracker_errors++;
          framing_error_expected = 1'b1;
        end
        tracker_awaiting = 1'b0;
        return;
      end
      tracker_awaiting = 1'b0;
      if (reserved || last_subcarrier) begin
        tracker_errors++;
        framing_error_expected = 1'b1;
        if (last_station) tracker_close();
        return;
      end
      if (tracker_slots[slot]) tracker_close();
      tracker_discarding   = 1'b0;
      tracker_slot         = slot;
      tracker_last_station = last_station;
      tracker_next_index   = 1;
      return;
    end

    if (index == tracker_next_index && slot == tracker_slot && last_station == tracker_last_station
        && !reserved && last_subcarrier == (index == 255)) begin
      tracker_next_index++;
      if (index == 255) begin
        tracker_discarding = 1'b1;
        tracker_awaiting   = 1'b1;
        if (tracker_stations == 0) tracker_first_done = cycle;
        tracker_slots[slot] = 1'b1;
        tracker_stations++;
        if (tracker_last_station) tracker_close();
      end
      return;
    end

    tracker_errors++;
    framing_error_expected = 1'b1;
    tracker_discarding = 1'b1;
    if (tracker_last_station || last_station) tracker_close();
  endfunction

  // ==========================================================================
  // Measurement port and scoreboard
  // ==========================================================================
  int          meas_mode          = MEAS_ALWAYS;
  int          meas_stall_left    = 0;
  int          meas_hold_left     = 0;
  int          meas_allowance     = 0;
  bit          meas_force_ready   = 1'b0;
  bit          allow_extra_words  = 1'b0;
  bit          check_words        = 1'b1;
  int          received           = 0;
  int          extra_words        = 0;
  int          total_words        = 0;
  logic [63:0] word_log [EXPECT_DEPTH];
  logic [63:0] last_word [8];
  logic [7:0]  last_word_valid    = '0;
  int          slot_words [8];
  longint      last_progress      = 0;
  bit          framing_error_expected = 1'b0;
  int          occasions_since_clear  = 0;

  // An occasion ends where the slot order of the words stops rising.
  logic [2:0]  previous_slot      = '0;
  bit          previous_seen      = 1'b0;
  int          occasions_seen     = 0;

  function automatic void scoreboard_reset();
    received          = 0;
    extra_words       = 0;
    allow_extra_words = 1'b0;
    check_words       = 1'b1;
    last_word_valid   = '0;
    for (int s = 0; s < 8; s++) slot_words[s] = 0;
  endfunction

  function automatic void accept_word(input logic [63:0] word, input longint cycle);
    logic [2:0] slot;
    slot          = word[56:54];
    last_progress = cycle;
    if (trace) $display("trace clk %0d: word %016x", cycle, word);
    if (total_words < EXPECT_DEPTH) word_log[total_words] = word;
    total_words++;
    last_word[slot]       = word;
    last_word_valid[slot] = 1'b1;
    slot_words[slot]++;
    if (!previous_seen || slot <= previous_slot) begin
      occasions_seen++;
      occasions_since_clear++;
    end
    previous_slot = slot;
    previous_seen = 1'b1;
    if (!check_words) begin
      received++;
      return;
    end
    if (received >= expected_count) begin
      extra_words++;
      if (!allow_extra_words)
        note_failure($sformatf("case %s: unexpected word %0d %016x beyond the %0d expected (%s)",
                               case_name, received + extra_words - 1, word, expected_count, describe_word(word)));
      return;
    end
    word_cycle[received] = cycle;
    if (word !== expected[received])
      note_failure($sformatf("case %s word %0d: expected %016x, got %016x at clk cycle %0d; expected %s; got %s",
                             case_name, received, expected[received], word, cycle,
                             describe_word(expected[received]), describe_word(word)));
    received++;
  endfunction

  always @(negedge clk) begin : measurement_port
    bit ready;
    if (meas_hold_left > 0) meas_hold_left--;
    case (meas_mode)
      MEAS_ALWAYS: ready = 1'b1;
      MEAS_HOLD:   ready = meas_allowance > 0;
      default: begin
        if (meas_stall_left > 0) begin
          meas_stall_left--;
          ready = 1'b0;
        end else if (random_range(RANDOM_MEAS, 0, 199) == 0) begin
          meas_stall_left = random_range(RANDOM_MEAS, 1, 400);
          ready = 1'b0;
        end else begin
          ready = random_range(RANDOM_MEAS, 0, 99) < 75;
        end
      end
    endcase
    if (meas_hold_left > 0) ready = 1'b0;
    if (meas_force_ready) begin
      ready = 1'b1;
      meas_force_ready = 1'b0;
    end
    meas_ready = ready;
    if (meas_valid && ready && outputs_known) begin
      accept_word(meas_data, clk_cycle + 1);
      if (meas_allowance > 0) meas_allowance--;
    end
  end

  // ==========================================================================
  // Channel port
  // ==========================================================================
  int     chan_gap_percent  = 0;
  int     chan_gap_max      = 0;
  int     chan_drop_percent = 0;
  bit     script_abort      = 1'b0;
  longint beats_accepted    = 0;
  int     blocked_run       = 0;
  int     blocked_longest   = 0;

  function automatic void beat_accepted(input logic [47:0] beat);
    beats_accepted++;
    last_progress = clk_cycle + 1;
    tracker_beat(beat, clk_cycle + 1);
  endfunction

  // Once index 1 of a station has been taken, ingest owns a macro for it, so
  // chan_ready may not fall before index 255. The first cycles after index 1
  // are left out, because chan_ready is a flop. Index 0 itself may be taken
  // and then held while ingest waits for a free macro.
  int station_cycles = 0;

  always @(negedge clk) begin : channel_blocking
    if (chan_valid && !chan_ready && rst_n && compute_high_edges > 8) begin
      blocked_run++;
      if (blocked_run > blocked_longest) blocked_longest = blocked_run;
    end else begin
      blocked_run = 0;
    end
    if (tracker_discarding || tracker_next_index < 2 || !rst_n || compute_high_edges <= 8 || script_abort)
      station_cycles = 0;
    else station_cycles++;
    if (station_cycles > 2 && !chan_ready)
      note_failure($sformatf("chan_ready low inside a station of slot %0d before index %0d",
                             tracker_slot, tracker_next_index));
  end

  // Returns on the falling edge after the beat has been taken. A caller that
  // last waited on ctrl_clk is first moved to a falling edge of clk, because a
  // beat presented between a rising and a falling edge would be replaced
  // before any rising edge had sampled it.
  task automatic send_beat(input logic [47:0] beat);
    if (!at_clk_fall()) @(negedge clk);
    if (chan_gap_percent > 0 && random_range(RANDOM_CHANNEL, 0, 99) < chan_gap_percent) begin
      repeat (random_range(RANDOM_CHANNEL, 1, chan_gap_max)) begin
        chan_data = random_beat_junk();
        @(negedge clk);
        if (script_abort) return;
      end
    end
    chan_valid = 1'b1;
    chan_data  = beat;
    while (!chan_ready) begin
      @(negedge clk);
      if (script_abort) begin
        chan_valid = 1'b0;
        return;
      end
      if (!chan_ready && chan_drop_percent > 0 && random_range(RANDOM_CHANNEL, 0, 99) < chan_drop_percent) begin
        chan_valid = 1'b0;
        chan_data  = random_beat_junk();
        @(negedge clk);
        if (script_abort) return;
        chan_valid = 1'b1;
        chan_data  = beat;
      end
    end
    beat_accepted(beat);
    @(negedge clk);
    chan_valid = 1'b0;
    chan_data  = random_beat_junk();
  endtask

  task automatic idle_cycles(input int cycles);
    chan_valid = 1'b0;
    repeat (cycles) begin
      @(negedge clk);
      if (script_abort) return;
    end
  endtask

  // ==========================================================================
  // Register port
  // ==========================================================================
  bit     reg_busy         = 1'b0;
  int     reg_hold_max     = 0;
  int     reg_gap_max      = 0;
  int     reg_requests     = 0;
  int     reg_acks         = 0;
  int     reg_accesses     = 0;
  int     reg_late_release = 0;

  always @(posedge ctrl_clk) begin
    if (reg_ack && outputs_known) begin
      reg_acks <= reg_acks + 1;
      if (reg_acks + 1 > reg_requests) note_failure("reg_ack without an outstanding request");
    end
  end

  // One access with the full protocol: request on a falling edge, hold until
  // reg_ack is seen, release after the edge that samples it (plus any late
  // release), and keep reg_req low for at least one edge before the next.
  task automatic reg_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] rdata);
    int  waited;
    int  resets_before;
    int  hold;
    while (reg_busy) @(negedge ctrl_clk);
    reg_busy = 1'b1;
    @(negedge ctrl_clk);
    if (reg_gap_max > 0) repeat (random_range(RANDOM_REG, 0, reg_gap_max)) @(negedge ctrl_clk);
    resets_before = control_resets;
    reg_req       = 1'b1;
    reg_write     = write;
    reg_addr      = address;
    reg_wdata     = write ? data : random_next(RANDOM_REG);
    reg_requests++;
    waited = 0;
    do begin
      @(negedge ctrl_clk);
      waited++;
      if (waited > REG_TIMEOUT) begin
        note_failure($sformatf("no reg_ack for %s of %03x", write ? "write" : "read", address));
        break;
      end
    end while (!reg_ack);
    rdata = reg_rdata;
    if (trace) $display("trace clk %0d: %s %03x %08x", clk_cycle, write ? "write" : "read ", address, write ? data : rdata);
    if (write && reg_ack && reg_rdata != 32'd0)
      note_failure($sformatf("reg_rdata %08x with the acknowledge of a write to %03x", reg_rdata, address));
    if (reg_ack && waited != 2 && resets_before == control_resets && ctrl_rst_n && control_high_edges > 8)
      note_failure($sformatf("reg_ack of %03x %0d falling edges after the request, expected 2", address, waited));
    hold = (reg_hold_max > 0) ? random_range(RANDOM_REG, 0, reg_hold_max) : 0;
    if (hold > 0) reg_late_release++;
    repeat (hold + 1) @(negedge ctrl_clk);
    reg_req   = 1'b0;
    reg_write = random_next(RANDOM_REG) % 2 == 0;
    reg_addr  = 12'(random_next(RANDOM_REG));
    reg_wdata = random_next(RANDOM_REG);
    reg_accesses++;
    reg_busy = 1'b0;
  endtask

  task automatic reg_write_value(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    reg_access(1'b1, address, data, ignored);
  endtask

  task automatic reg_read_value(input logic [11:0] address, output logic [31:0] data);
    reg_access(1'b0, address, 32'd0, data);
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] value, input string what);
    logic [31:0] data;
    reg_read_value(address, data);
    if (data !== value)
      note_failure($sformatf("%s: register %03x read %08x, expected %08x", what, address, data, value));
  endtask

  // Polls a register until (value & mask) == want, for registers that follow
  // the compute domain through a crossing.
  task automatic reg_poll(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] want,
                          input int tries, input string what);
    logic [31:0] data;
    for (int i = 0; i < tries; i++) begin
      reg_read_value(address, data);
      if ((data & mask) == want) return;
      repeat (4) @(negedge ctrl_clk);
    end
    note_failure($sformatf("%s: register %03x reads %08x, expected %08x under mask %08x",
                           what, address, data, want, mask));
  endtask

  task automatic write_defaults();
    reg_write_value(ADDR_REF_SLOT, DEFAULT_REF_SLOT);
    reg_write_value(ADDR_MAX_PATHS, DEFAULT_PATHS);
    reg_write_value(ADDR_THRESHOLD, DEFAULT_THRESH);
    reg_write_value(ADDR_RATIO, DEFAULT_RATIO);
    reg_write_value(ADDR_Q_PHASE, DEFAULT_Q_PHASE);
    reg_write_value(ADDR_Q_RATE, DEFAULT_Q_RATE);
    reg_write_value(ADDR_R_MEAS, DEFAULT_R_MEAS);
  endtask

  task automatic expect_defaults(input string what);
    reg_expect(ADDR_ID, ID_VALUE, what);
    reg_expect(ADDR_REF_SLOT, DEFAULT_REF_SLOT, what);
    reg_expect(ADDR_MAX_PATHS, DEFAULT_PATHS, what);
    reg_expect(ADDR_THRESHOLD, DEFAULT_THRESH, what);
    reg_expect(ADDR_RATIO, DEFAULT_RATIO, what);
    reg_expect(ADDR_Q_PHASE, DEFAULT_Q_PHASE, what);
    reg_expect(ADDR_Q_RATE, DEFAULT_Q_RATE, what);
    reg_expect(ADDR_R_MEAS, DEFAULT_R_MEAS, what);
    reg_expect(ADDR_IRQ_ENABLE, 32'd0, what);
  endtask

  // Legal settings away from the defaults; each reads back as written.
  logic [31:0] chosen [7];

  task automatic write_random_settings();
    logic [31:0] ratios  [4] = '{32'h3F00_0000, 32'h3DCC_CCCD, 32'h3F80_0000, 32'h3E00_0000};
    logic [31:0] noises  [4] = '{32'h38D1_B717, 32'h3A83_126F, 32'h3C23_D70A, 32'h0080_0000};
    chosen[0] = 32'(random_range(RANDOM_TEST, 1, 7));
    chosen[1] = 32'(random_range(RANDOM_TEST, 1, 3));
    chosen[2] = random_next(RANDOM_TEST) >> random_range(RANDOM_TEST, 4, 28);
    chosen[3] = ratios[random_range(RANDOM_TEST, 0, 3)];
    chosen[4] = noises[random_range(RANDOM_TEST, 0, 3)];
    chosen[5] = noises[random_range(RANDOM_TEST, 0, 3)];
    chosen[6] = noises[random_range(RANDOM_TEST, 0, 3)];
    reg_write_value(ADDR_REF_SLOT, chosen[0]);
    reg_write_value(ADDR_MAX_PATHS, chosen[1]);
    reg_write_value(ADDR_THRESHOLD, chosen[2]);
    reg_write_value(ADDR_RATIO, chosen[3]);
    reg_write_value(ADDR_Q_PHASE, chosen[4]);
    reg_write_value(ADDR_Q_RATE, chosen[5]);
    reg_write_value(ADDR_R_MEAS, chosen[6]);
  endtask

  task automatic expect_random_settings(input string what);
    reg_expect(ADDR_REF_SLOT, chosen[0], what);
    reg_expect(ADDR_MAX_PATHS, chosen[1], what);
    reg_expect(ADDR_THRESHOLD, chosen[2], what);
    reg_expect(ADDR_RATIO, chosen[3], what);
    reg_expect(ADDR_Q_PHASE, chosen[4], what);
    reg_expect(ADDR_Q_RATE, chosen[5], what);
    reg_expect(ADDR_R_MEAS, chosen[6], what);
  endtask

  // ==========================================================================
  // Record and status checks
  // ==========================================================================
  bit drain_checks = 1'b1;

  task automatic check_records(input string what);
    logic [31:0] low;
    logic [31:0] high;
    bit          matched;
    if (!drain_checks) return;
    for (int s = 0; s < 8; s++) begin
      if (!last_word_valid[s]) continue;
      matched = 1'b0;
      for (int attempt = 0; attempt < 64 && !matched; attempt++) begin
        reg_read_value(ADDR_RECORD + 12'(8 * s), low);
        reg_read_value(ADDR_RECORD + 12'(8 * s + 4), high);
        matched = ({high, low} == last_word[s]);
        if (!matched) repeat (8) @(negedge ctrl_clk);
      end
      if (!matched)
        note_failure($sformatf("%s: RECORD[%0d] reads %08x_%08x, last word of the slot was %016x",
                               what, s, high, low, last_word[s]));
    end
  endtask

  task automatic check_status(input string what);
    logic [31:0] status;
    logic [31:0] irq_status;
    if (!drain_checks) return;
    reg_poll(ADDR_IRQ_STATUS, 32'h1, {31'd0, framing_error_expected}, 64, {what, ", framing error bit"});
    reg_read_value(ADDR_STATUS, status);
    reg_read_value(ADDR_IRQ_STATUS, irq_status);
    if (status[1:0] != irq_status[1:0])
      note_failure($sformatf("%s: STATUS[1:0] %0b differs from IRQ_STATUS[1:0] %0b", what, status[1:0], irq_status[1:0]));
    if (occasions_since_clear > 0 && !irq_status[2])
      note_failure($sformatf("%s: IRQ_STATUS[2] clear after %0d measured occasions", what, occasions_since_clear));
  endtask

  // ==========================================================================
  // Stream script
  // ==========================================================================
  int  script_position   = 0;
  int  script_stop       = -1;
  bit  script_done       = 1'b0;
  int  drains_started    = 0;
  int  early_writes_done = 0;

  // A drain that only guards register writes can be replaced by a write into
  // the running occasion: the engine has started the last occasion once all
  // earlier words are out and its first station is complete, so the write
  // still reaches only the next occasion, and the words do not change.
  function automatic bit drain_guards_writes_only(input int position);
    for (int i = position + 1; i < script_length; i++) begin
      case (script[i][63:60])
        OP_WRITE: ;
        OP_READ: if (script[i][43:32] >= ADDR_STATUS) return 1'b0;
        OP_BEAT: return (i > position + 1);
        default: return 1'b0;
      endcase
    end
    return 1'b0;
  endfunction

  task automatic drain_words(input int target);
    chan_valid = 1'b0;
    while (received < target) begin
      @(negedge clk);
      if (script_abort) return;
    end
  endtask

  task automatic early_write_point();
    int margin;
    margin = random_range(RANDOM_TEST, 300, 25000);
    while (received < tracker_words_before || clk_cycle < tracker_first_done + longint'(margin)) begin
      @(negedge clk);
      if (script_abort) return;
    end
    meas_hold_left = random_range(RANDOM_TEST, 2000, 60000);
    early_writes_done++;
  endtask

  task automatic run_script(input int first);
    logic [63:0] op;
    logic [31:0] unchecked;
    script_done = 1'b0;
    for (int position = first; position < SCRIPT_DEPTH; position++) begin
      script_position = position;
      if (script_abort || position == script_stop) return;
      op = script[position];
      case (op[63:60])
        OP_BEAT:  send_beat(op[47:0]);
        OP_IDLE:  idle_cycles(int'(op[31:0]));
        OP_WRITE: reg_write_value(op[43:32], op[31:0]);
        OP_READ: begin
          // the case's read values assume its own settings
          if (check_words) reg_expect(op[43:32], op[31:0], $sformatf("case %s line %0d", case_name, position + 1));
          else reg_read_value(op[43:32], unchecked);
        end
        OP_DRAIN: begin
          drains_started++;
          if (early_writes && drain_guards_writes_only(position) && tracker_words_before < tracker_closed_words) begin
            early_write_point();
          end else begin
            drain_words(tracker_closed_words);
            if (script_abort) return;
            check_status($sformatf("case %s drain at line %0d", case_name, position + 1));
            check_records($sformatf("case %s drain at line %0d", case_name, position + 1));
          end
        end
        OP_END: begin
          if (tracker_closed_words != expected_count)
            note_failure($sformatf("case %s: the stream closes occasions with %0d words, expect.hex holds %0d",
                                   case_name, tracker_closed_words, expected_count));
          drain_words(expected_count);
          script_done = 1'b1;
          return;
        end
        default: note_failure($sformatf("case %s line %0d: unknown operation %016x", case_name, position + 1, op));
      endcase
    end
  endtask

  // Starts a case from a fresh compute domain (registers as the caller left them).
  task automatic begin_case();
    scoreboard_reset();
    tracker_reset();
    script_abort = 1'b0;
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================
  // Applies one or both resets for exactly the minimum length, moved by a few
  // picoseconds where needed so that neither edge of the pulse meets a clock
  // edge.
  bit reset_jitter = 1'b1;

  task automatic pulse_reset(input bit compute, input bit control);
    real start_ns;
    start_ns = $realtime + 0.05;
    if (reset_jitter) start_ns += random_fraction(RANDOM_TEST) * clk_period_ns;
    for (int i = 0; i < 200; i++) begin
      if (clear_of_edges(start_ns) && clear_of_edges(start_ns + reset_length_ns)) break;
      start_ns += 0.017;
    end
    #(start_ns - $realtime);
    if (compute) begin
      rst_n = 1'b0;
      compute_resets++;
    end
    if (control) begin
      ctrl_rst_n = 1'b0;
      control_resets++;
    end
    #(reset_length_ns);
    if (compute) meas_force_ready = 1'b1;
    if (compute) rst_n = 1'b1;
    if (control) ctrl_rst_n = 1'b1;
  endtask

  // A compute reset ends the running script, and the occasion bit of
  // IRQ_STATUS can no longer be predicted from the words.
  function automatic void compute_reset_bookkeeping();
    script_abort = 1'b1;
    occasions_since_clear = 0;
  endfunction

  function automatic void control_reset_bookkeeping();
    framing_error_expected = 1'b0;
    occasions_since_clear  = 0;
  endfunction

  task automatic settle_compute();
    repeat (SYNC_EDGES + 2) @(negedge clk);
  endtask

  task automatic settle_control();
    repeat (SYNC_EDGES + 2) @(negedge ctrl_clk);
  endtask

  // ==========================================================================
  // Watchdogs
  // ==========================================================================
  initial begin : watchdog
    wait (setup_done);
    #(watchdog_us * 1000.0);
    $display("BENCH FAIL %s: watchdog after %0.0f us (case %s, script line %0d, %0d of %0d words)",
             test_name, watchdog_us, case_name, script_position + 1, received, expected_count);
    $finish;
  end

  always @(negedge clk) begin : progress_watchdog
    if (meas_mode == MEAS_HOLD || meas_hold_left > 0 || !rst_n) last_progress = clk_cycle;
    if (clk_cycle - last_progress > longint'(STALL_LIMIT)) begin
      $display("BENCH FAIL %s: no beat or word for %0d cycles (case %s, script line %0d, %0d of %0d words)",
               test_name, STALL_LIMIT, case_name, script_position + 1, received, expected_count);
      $finish;
    end
  end

  // ==========================================================================
  // Tests
  // ==========================================================================
  // Random channel gaps, withdrawn beats and measurement stalls.
  task automatic random_traffic();
    chan_gap_percent  = random_range(RANDOM_TEST, 3, 20);
    chan_gap_max      = random_range(RANDOM_TEST, 1, 12);
    chan_drop_percent = random_range(RANDOM_TEST, 0, 10);
    meas_mode         = MEAS_RANDOM;
  endtask

  task automatic steady_traffic();
    chan_gap_percent  = 0;
    chan_drop_percent = 0;
    meas_mode         = MEAS_ALWAYS;
  endtask

  task automatic both_resets();
    pulse_reset(1'b1, 1'b1);
    compute_reset_bookkeeping();
    control_reset_bookkeeping();
    settle_compute();
    settle_control();
  endtask

  // --------------------------------------------------------------------------
  // Sustained workload and cycle figure
  // --------------------------------------------------------------------------
  task automatic test_workload();
    int          occasions;
    int          stations [EXPECT_DEPTH];
    longint      ends [EXPECT_DEPTH];
    longint      per_station;
    longint      worst;
    logic [2:0]  slot;
    logic [2:0]  last_slot;
    logic [31:0] capability;
    int          lanes;
    real         bound;

    load_case("workload");
    steady_traffic();
    begin_case();
    run_script(0);

    occasions = 0;
    last_slot = '0;
    for (int i = 0; i < received; i++) begin
      slot = expected[i][56:54];
      if (i == 0 || slot <= last_slot) begin
        stations[occasions] = 0;
        occasions++;
      end
      stations[occasions - 1]++;
      ends[occasions - 1] = word_cycle[i];
      last_slot = slot;
    end
    worst = 0;
    for (int o = 1; o < occasions; o++) begin
      per_station = (ends[o] - ends[o - 1] + longint'(stations[o]) - 1) / longint'(stations[o]);
      $display("occasion %0d: %0d stations, last word at clk cycle %0d, %0d cycles per station",
               o, stations[o], ends[o], per_station);
      if (per_station > worst) worst = per_station;
    end
    if (occasions < 2) note_failure("the workload gives fewer than two occasions");

    reg_read_value(ADDR_CAPABILITY, capability);
    lanes = int'(capability[3:0]);
    if (lanes < 3 || lanes > 6 || capability[7:4] != 4'd8 || capability[10:8] != 3'd4)
      note_failure($sformatf("CAPABILITY reads %08x", capability));
    $display("FIGURE bs_cycles %0d", worst);
    $display("FIGURE lanes %0d", lanes);
    bound = 4.0 * (16384.0 / real'(lanes > 0 ? lanes : 1) + 1600.0);
    if (real'(worst) > bound)
      note_failure($sformatf("%0d cycles per station, over the bound of %0.1f at %0d lanes", worst, bound, lanes));
    reg_poll(ADDR_STATUS, 32'hFFFF_0000, 32'(occasions) << 16, 16, "workload occasion count");
  endtask

  // --------------------------------------------------------------------------
  // Cases with random gaps and stalls
  // --------------------------------------------------------------------------
  function automatic string next_case(inout string list);
    string name;
    int    comma;
    comma = -1;
    for (int i = 0; i < list.len(); i++) if (list[i] == ",") begin comma = i; break; end
    if (comma < 0) begin
      name = list;
      list = "";
    end else begin
      name = list.substr(0, comma - 1);
      list = list.substr(comma + 1, list.len() - 1);
    end
    return name;
  endfunction

  task automatic test_cases();
    string list;
    string name;
    int    count;
    list  = case_list;
    count = 0;
    while (list.len() > 0) begin
      name = next_case(list);
      if (count > 0) both_resets();
      load_case(name);
      random_traffic();
      begin_case();
      run_script(0);
      if (received != expected_count)
        note_failure($sformatf("case %s: %0d of %0d words", name, received, expected_count));
      $display("case %s: %0d words checked, %0d early writes", name, received, early_writes_done);
      count++;
    end
  endtask

  // --------------------------------------------------------------------------
  // Long measurement stall
  // --------------------------------------------------------------------------
  // The case runs with meas_ready held low. Its beats are then sent again
  // until chan_ready has stayed low for far longer than the engine needs for
  // a station, which only a stopped engine explains. Stray beats follow every
  // station, and each must be taken at once even when no macro is free,
  // because only a station start waits for a macro. With the queue full and
  // a word waiting behind it, every record must still hold the last word of
  // its slot that entered the queue. The stall is then lifted, the stream
  // runs on to the end of the interrupted occasion, and every word must
  // arrive. The words of the repeated beats are counted but not compared.
  localparam int BLOCKED_CYCLES = 50000;
  localparam int QUEUE_DEPTH    = 8;
  localparam int STRAY_BEATS    = 3;
  localparam int STRAY_WAIT     = 2;

  int strays_sent = 0;

  task automatic test_stall();
    int      words;
    int      first;
    int      passes;
    int      resume;
    bit      taken;
    longint  held_cycles;
    longint  stall_start;

    load_case(case_list);
    random_traffic();
    chan_gap_percent = 0;
    meas_mode        = MEAS_HOLD;
    begin_case();
    stall_start = clk_cycle;
    for (int i = 0; i < script_length; i++) begin
      if (script[i][63:60] == OP_DRAIN || script[i][63:60] == OP_END) break;
      case (script[i][63:60])
        OP_BEAT: begin
          send_beat(script[i][47:0]);
          if (script[i][39:32] == 8'd255) send_stray_beats();
        end
        OP_IDLE:  idle_cycles(int'(script[i][31:0]));
        OP_WRITE: reg_write_value(script[i][43:32], script[i][31:0]);
        OP_READ:  reg_expect(script[i][43:32], script[i][31:0], "stall case read");
        default: ;
      endcase
    end
    words = tracker_closed_words;
    if (words == 0) note_failure("the stall case closes no occasion");

    allow_extra_words = 1'b1;
    first  = first_beat_op();
    passes = 0;
    resume = -1;
    blocked_longest = 0;
    while (resume < 0 && passes < 8) begin
      for (int i = first; i < script_length && resume < 0; i++) begin
        if (script[i][63:60] != OP_BEAT) continue;
        send_beat_until_blocked(script[i][47:0], taken);
        if (!taken) resume = i;
        else if (script[i][39:32] == 8'd255) send_stray_beats();
      end
      passes++;
    end
    held_cycles = clk_cycle - stall_start;
    if (resume < 0)
      note_failure($sformatf("chan_ready did not stay low under a %0d-cycle measurement stall", held_cycles));
    $display("stall: %0d cycles with meas_ready low, chan_ready low for %0d cycles, %0d words closed, %0d stray beats",
             held_cycles, blocked_longest, tracker_closed_words, strays_sent);
    check_queued_records(words);

    // release, then finish the interrupted occasion
    meas_mode = MEAS_RANDOM;
    if (resume >= 0) begin
      for (int i = resume; i < script_length; i++) begin
        if (script[i][63:60] != OP_BEAT) continue;
        send_beat(script[i][47:0]);
        if (script[i][44] && script[i][39:32] == 8'd255) break;
      end
    end
    chan_valid = 1'b0;
    while (received + extra_words < tracker_closed_words) @(negedge clk);
    if (received != words) note_failure($sformatf("stall: %0d of %0d words", received, words));
    check_status("after the stall");
    check_records("after the stall");
    pulse_reset(1'b1, 1'b0);
    compute_reset_bookkeeping();
    settle_compute();
  endtask

  // Presents one beat and withdraws it once chan_ready has been low long
  // enough.
  task automatic send_beat_until_blocked(input logic [47:0] beat, output bit taken);
    taken = 1'b0;
    if (!at_clk_fall()) @(negedge clk);
    chan_valid = 1'b1;
    chan_data  = beat;
    while (!chan_ready) begin
      @(negedge clk);
      if (blocked_longest >= BLOCKED_CYCLES) begin
        chan_valid = 1'b0;
        return;
      end
    end
    beat_accepted(beat);
    @(negedge clk);
    chan_valid = 1'b0;
    taken = 1'b1;
  endtask

  // A piece of a station resumed in its middle, one idle cycle between
  // beats. Its first beat is a stray beat after a complete station and the
  // others are discarded. None of them starts a station, so chan_ready must
  // take each within STRAY_WAIT cycles.
  task automatic send_stray_beats();
    logic [47:0] beat;
    logic [2:0]  slot;
    int          index;
    int          waited;
    slot  = 3'(random_range(RANDOM_CHANNEL, 0, 7));
    index = random_range(RANDOM_CHANNEL, 1, 254 - STRAY_BEATS);
    for (int n = 0; n < STRAY_BEATS; n++) begin
      if (!at_clk_fall()) @(negedge clk);
      beat = {5'd0, slot, 8'(index + n), random_next(RANDOM_CHANNEL)};
      chan_valid = 1'b1;
      chan_data  = beat;
      waited = 0;
      while (!chan_ready && waited < STRAY_WAIT) begin
        @(negedge clk);
        waited++;
      end
      if (!chan_ready) begin
        note_failure($sformatf("chan_ready low for %0d cycles with a stray beat of index %0d offered after a station",
                               waited, beat[39:32]));
        chan_valid = 1'b0;
        return;
      end
      beat_accepted(beat);
      strays_sent++;
      @(negedge clk);
      chan_valid = 1'b0;
      chan_data  = random_beat_junk();
      @(negedge clk);
    end
  endtask

  // With the queue full, the words that entered it are the first
  // QUEUE_DEPTH words of the stream. A record must not show a word that
  // still waits to enter.
  task automatic check_queued_records(input int words);
    logic [63:0] want;
    logic [31:0] low;
    logic [31:0] high;
    if (words < QUEUE_DEPTH) begin
      $display("stall: %0d case words fill no queue, queued records not checked", words);
      return;
    end
    if (tracker_closed_words <= QUEUE_DEPTH) note_failure("stall: no word waits behind the full queue");
    for (int s = 0; s < 8; s++) begin
      want = '0;
      for (int i = 0; i < QUEUE_DEPTH; i++) if (expected[i][56:54] == 3'(s)) want = expected[i];
      reg_read_value(ADDR_RECORD + 12'(8 * s), low);
      reg_read_value(ADDR_RECORD + 12'(8 * s + 4), high);
      if ({high, low} !== want)
        note_failure($sformatf("stall: RECORD[%0d] reads %08x_%08x with the queue full, the last word of the slot to enter it is %016x",
                               s, high, low, want));
    end
  endtask

  // --------------------------------------------------------------------------
  // Compute resets
  // --------------------------------------------------------------------------
  longint reset_target = 0;

  // First-cycle accesses after a compute reset: a beat on the first falling
  // edge after rst_n rises (meas_ready is forced high there by pulse_reset),
  // and a register read on the first falling edge of ctrl_clk.
  task automatic first_cycle_after_compute(input bit real_beat, input int beat_op, input logic [31:0] irq_enable);
    fork
      begin
        if (real_beat) send_beat(script[beat_op][47:0]);
        else send_beat({3'd0, 2'd0, 3'(random_range(RANDOM_TEST, 0, 7)), 8'(random_range(RANDOM_TEST, 1, 255)),
                        random_next(RANDOM_TEST)});
      end
      reg_expect(ADDR_IRQ_ENABLE, irq_enable, "IRQ_ENABLE read in the first cycle after a compute reset");
    join
  endtask

  // Runs the script from an operation and applies a reset once the given
  // number of beats has been taken; the script stops at the reset.
  task automatic script_with_reset(input int first, input longint target, input bit compute, input bit control,
                                   input bit skewed);
    fork
      run_script(first);
      begin
        wait (beats_accepted >= target || script_done);
        if (!script_done) begin
          if (skewed) begin
            fork
              pulse_reset(1'b1, 1'b0);
              begin
                #(0.3 + 1.7 * random_fraction(RANDOM_TEST));
                pulse_reset(1'b0, 1'b1);
              end
            join
          end else begin
            pulse_reset(compute, control);
          end
          if (compute) compute_reset_bookkeeping();
          if (control) control_reset_bookkeeping();
        end
      end
    join
    if (!script_abort) begin
      pulse_reset(compute, control);
      if (compute) compute_reset_bookkeeping();
      if (control) control_reset_bookkeeping();
    end
  endtask

  task automatic test_reset_compute();
    int   iterations;
    int   first;
    int   beats;
    bit   random_start;
    bit   real_beat;
    logic [31:0] probe;

    load_case(case_list);
    first      = first_beat_op();
    beats      = beats_before_first_write();
    iterations = repeats > 0 ? repeats : 4;
    for (int iteration = 0; iteration < iterations; iteration++) begin
      // Even iterations run the case itself up to the reset and check its
      // words; odd ones start from random settings and leave words unchecked.
      random_start = (iteration % 2 == 1);
      begin_case();
      if (iteration == 0) reg_poll(ADDR_STATUS, 32'h2, 32'h2, 64, "STATUS[1] after power-up");
      reg_write_value(ADDR_IRQ_STATUS, 32'h2);
      reg_poll(ADDR_IRQ_STATUS, 32'h2, 32'h0, 1, "IRQ_STATUS[1] clear before a compute reset");
      probe = 32'(random_range(RANDOM_TEST, 0, 7)) | 32'h2;
      reg_write_value(ADDR_IRQ_ENABLE, probe);
      random_traffic();
      if (random_start) begin
        write_random_settings();
        check_words = 1'b0;
      end
      if (iteration == iterations - 1) begin
        // every unit idle: the reset comes after the whole case
        run_script(random_start ? first : 0);
        pulse_reset(1'b1, 1'b0);
        compute_reset_bookkeeping();
      end else begin
        reset_target = beats_accepted + longint'(random_range(RANDOM_TEST, 1, beats > 768 ? 767 : beats - 1));
        script_with_reset(random_start ? first : 0, reset_target, 1'b1, 1'b0, 1'b0);
      end
      $display("compute reset %0d after %0d beats, %0d words", iteration, beats_accepted, received);

      // Without random settings the case's leading writes are still in
      // force, so the first beat after the reset is the case's own.
      begin_case();
      real_beat = !random_start;
      first_cycle_after_compute(real_beat, first, probe);

      reg_expect(ADDR_IRQ_ENABLE, probe, "IRQ_ENABLE after a compute reset");
      reg_poll(ADDR_STATUS, 32'h2, 32'h2, 64, "STATUS[1] after a compute reset");
      reg_poll(ADDR_IRQ_STATUS, 32'h2, 32'h2, 4, "IRQ_STATUS[1] after a compute reset");
      repeat (3) @(negedge ctrl_clk);
      if (!reg_irq) note_failure("reg_irq low with IRQ_STATUS[1] and IRQ_ENABLE[1] set");
      reg_write_value(ADDR_IRQ_STATUS, 32'h2);
      reg_poll(ADDR_STATUS, 32'h2, 32'h0, 1, "STATUS[1] after its clear");
      reg_write_value(ADDR_IRQ_ENABLE, 32'd0);
      repeat (3) @(negedge ctrl_clk);
      if (reg_irq) note_failure("reg_irq high with IRQ_ENABLE clear");
      if (random_start) begin
        expect_random_settings("settings after a compute reset");
        write_defaults();
      end

      random_traffic();
      run_script(real_beat ? first + 1 : 0);
      if (received != expected_count)
        note_failure($sformatf("case %s after compute reset %0d: %0d of %0d words", case_name, iteration,
                               received, expected_count));
    end
  endtask

  // --------------------------------------------------------------------------
  // Control resets
  // --------------------------------------------------------------------------
  // Raises a read during the reset and holds it through; the block must
  // serve it once, at the first edge after its synchronized reset falls.
  task automatic control_reset_with_held_read(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] data;
    fork
      pulse_reset(1'b0, 1'b1);
      begin
        wait (control_held);
        while (reg_busy) @(negedge ctrl_clk);
        reg_busy = 1'b1;
        @(negedge ctrl_clk);
        if (control_held) begin
          reg_req   = 1'b1;
          reg_write = 1'b0;
          reg_addr  = address;
          reg_requests++;
          wait (ctrl_rst_n);
          while (!reg_ack && control_high_edges < REG_TIMEOUT) @(negedge ctrl_clk);
          data = reg_rdata;
          if (control_high_edges != SYNC_EDGES + 1)
            note_failure($sformatf("request held through a control reset acknowledged %0d edges after the release, expected %0d",
                                   control_high_edges, SYNC_EDGES + 1));
          if (data != value)
            note_failure($sformatf("held read of %03x after a control reset gave %08x, expected %08x", address, data, value));
          @(negedge ctrl_clk);
          reg_req = 1'b0;
        end
        reg_busy = 1'b0;
      end
    join
    control_reset_bookkeeping();
  endtask

  // A request raised on the first falling edge after ctrl_rst_n rises.
  task automatic control_reset_then_first_read(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] data;
    while (reg_busy) @(negedge ctrl_clk);
    reg_busy = 1'b1;
    pulse_reset(1'b0, 1'b1);
    control_reset_bookkeeping();
    @(negedge ctrl_clk);
    reg_req   = 1'b1;
    reg_write = 1'b0;
    reg_addr  = address;
    reg_requests++;
    while (!reg_ack && control_high_edges < REG_TIMEOUT) @(negedge ctrl_clk);
    data = reg_rdata;
    if (control_high_edges != SYNC_EDGES + 1)
      note_failure($sformatf("first request after a control reset acknowledged %0d edges after the release, expected %0d",
                             control_high_edges, SYNC_EDGES + 1));
    if (data != value)
      note_failure($sformatf("first read of %03x after a control reset gave %08x, expected %08x", address, data, value));
    @(negedge ctrl_clk);
    reg_req  = 1'b0;
    reg_busy = 1'b0;
  endtask

  task automatic control_reset_at_beat(input longint target, input bit held);
    wait (beats_accepted >= target || script_done);
    if (script_done) return;
    if (held) control_reset_with_held_read(ADDR_MAX_PATHS, DEFAULT_PATHS);
    else control_reset_then_first_read(ADDR_REF_SLOT, DEFAULT_REF_SLOT);
    $display("control reset at beat %0d, %0d words", beats_accepted, received);
  endtask

  // A control reset at a given cycle while the engine works, skipped once the
  // script has reached a drain (its record reads must not meet a reset).
  task automatic control_reset_at_cycle(input longint cycle);
    int drains_before;
    drains_before = drains_started;
    wait (clk_cycle >= cycle || drains_started != drains_before || script_done);
    if (drains_started != drains_before || script_done) return;
    control_reset_then_first_read(ADDR_THRESHOLD, DEFAULT_THRESH);
    $display("control reset at clk cycle %0d, %0d words", clk_cycle, received);
  endtask

  // The case runs up to its second occasion with meas_ready low, so that a
  // word waits at meas_ and the next station waits at chan_. A control reset
  // follows, and the word, the station's first beat and a register read are
  // all offered on the first falling edge of their clock after ctrl_rst_n
  // rises. The compute side must take the word and the beat at the first
  // rising edge, because a control reset alone does not disturb it.
  task automatic control_reset_first_cycle_ports();
    int     stop;
    int     words_before;
    longint beats_before;
    longint waited;
    stop = second_occasion_op();
    if (stop < 0) begin
      note_failure($sformatf("case %s has no second occasion", case_name));
      return;
    end
    both_resets();
    begin_case();
    steady_traffic();
    meas_mode      = MEAS_HOLD;
    meas_allowance = 0;
    script_stop    = stop;
    run_script(0);
    script_stop = -1;
    waited = 0;
    while (!meas_valid && waited < STALL_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (!meas_valid) note_failure("no word waits at meas_ before the control reset");

    words_before = received;
    beats_before = beats_accepted;
    fork
      control_reset_then_first_read(ADDR_MAX_PATHS, DEFAULT_PATHS);
      begin
        @(posedge ctrl_rst_n);
        meas_mode = MEAS_ALWAYS;
        fork
          run_script(stop);
          begin
            // both are counted on the first falling edge, as they are offered
            @(negedge clk);
            #(0.1);
            if (received != words_before + 1)
              note_failure("the waiting word was not taken in the first clk cycle after a control reset");
            if (beats_accepted != beats_before + 1)
              note_failure("the first beat of a station was not taken in the first clk cycle after a control reset");
          end
        join
      end
    join
    if (received != expected_count)
      note_failure($sformatf("case %s across a control reset with a word waiting: %0d of %0d words", case_name,
                             received, expected_count));
    $display("control reset with a word waiting and a beat offered: %0d words", received);
  endtask

  task automatic test_reset_control();
    int     safe_beats;
    longint base;
    int     iterations;

    load_case(case_list);
    safe_beats = beats_before_first_write();
    iterations = repeats > 0 ? repeats : 2;
    for (int iteration = 0; iteration < iterations; iteration++) begin
      if (iteration > 0) both_resets();
      begin_case();
      random_traffic();

      // Settings away from the defaults, then a control reset early in the
      // first station: the occasion must run on the defaults.
      write_random_settings();
      reg_write_value(ADDR_IRQ_ENABLE, 32'h7);
      base = beats_accepted;
      fork
        run_script(0);
        begin
          control_reset_at_beat(base + longint'(random_range(RANDOM_TEST, 1, 120)), iteration % 2 == 0);
          expect_defaults("registers after a control reset");
          control_reset_at_beat(base + longint'(random_range(RANDOM_TEST, 256, safe_beats > 257 ? safe_beats - 1 : 257)),
                                iteration % 2 == 1);
          for (int extra = 0; extra < 2; extra++) control_reset_at_cycle(clk_cycle + longint'(random_range(RANDOM_TEST, 500, 40000)));
        end
      join
      if (received != expected_count)
        note_failure($sformatf("case %s with control resets: %0d of %0d words", case_name, received, expected_count));

      // Between occasions the records must be refreshed after the reset.
      pulse_reset(1'b0, 1'b1);
      control_reset_bookkeeping();
      settle_control();
      check_records("records after a control reset");
      expect_defaults("registers after a control reset between occasions");
    end
    control_reset_first_cycle_ports();
  endtask

  // --------------------------------------------------------------------------
  // Both resets together
  // --------------------------------------------------------------------------
  task automatic test_reset_both();
    int   iterations;
    int   first;
    logic [31:0] data;

    load_case(case_list);
    first      = first_beat_op();
    iterations = repeats > 0 ? repeats : 3;
    for (int iteration = 0; iteration < iterations; iteration++) begin
      begin_case();
      write_random_settings();
      reg_write_value(ADDR_IRQ_ENABLE, 32'h5);
      check_words = 1'b0;
      random_traffic();
      reset_target = beats_accepted + longint'(random_range(RANDOM_TEST, 1, 3 * 256));
      script_with_reset(first, reset_target, 1'b1, 1'b1, iteration % 2 == 1);
      $display("both resets %0d after %0d beats", iteration, beats_accepted);

      begin_case();
      fork
        begin
          reg_read_value(ADDR_ID, data);
          if (data != ID_VALUE) note_failure($sformatf("first read after both resets gave %08x", data));
        end
        first_cycle_after_compute(1'b0, first, 32'd0);
      join
      expect_defaults("registers after both resets");
      reg_poll(ADDR_STATUS, 32'h2, 32'h2, 64, "STATUS[1] after both resets");
      random_traffic();
      run_script(0);
      if (received != expected_count)
        note_failure($sformatf("case %s after both resets: %0d of %0d words", case_name, received, expected_count));
    end
  endtask

  // --------------------------------------------------------------------------
  // Settings changes across the snapshot
  // --------------------------------------------------------------------------
  // The words of the snapshot case's occasion depend only on its own
  // REF_SLOT and on whether its MAX_PATHS is one, and alternatives.hex holds
  // them for each pair. Every write and control reset opens a new settings
  // state. An occasion must equal the words of one state as a whole, never
  // take a state older than the occasion before it, and lie between two
  // bounds that the ports fix: the last change completed before its first
  // station was complete, and the last change begun before the engine had
  // surely started it.
  //
  // The engine has surely started an occasion once one of its words has
  // left, START_MARGIN cycles after its first station reached an idle
  // engine, and, under back-pressure, once the channel has been blocked for
  // longer than a station takes. Every macro is then held and the engine
  // waits to store the result of the oldest held station, so it has started
  // that station's occasion and not the next.
  localparam int OCCASION_DEPTH = 256;
  localparam int STATE_DEPTH    = 256;
  localparam int MACROS         = 8;
  localparam int SNAPSHOT_LEAD  = 3;
  localparam int COMPUTE_LEAD   = 4;
  localparam int START_MARGIN   = 1000;
  localparam int QUIET_STEPS    = 4;
  localparam int CHANGE_COMPUTE = 0;
  localparam int CHANGE_WRITE   = 1;
  localparam int CHANGE_CONTROL = 2;

  logic [63:0] alternative [EXPECT_DEPTH];
  int          alternative_refs = 0;

  logic [2:0]  state_ref   [STATE_DEPTH];
  int          state_paths [STATE_DEPTH];
  int          state_words [STATE_DEPTH];
  string       state_cause [STATE_DEPTH];
  int          states      = 0;
  int          state_done  = 0;

  int          occasion_low     [OCCASION_DEPTH];
  int          occasion_high    [OCCASION_DEPTH];
  int          occasion_change  [OCCASION_DEPTH];
  int          occasion_kind    [OCCASION_DEPTH];
  bit          occasion_lost    [OCCASION_DEPTH];
  string       occasion_label   [OCCASION_DEPTH];
  int          station_occasion [OCCASION_DEPTH * MACROS];
  int          occasions_sent   = 0;
  int          occasion_beats   = 0;
  int          stations_done    = 0;
  int          words_due        = 0;
  int          quiet_cycles     = 0;
  int          quiet_steps      = 0;

  task automatic load_alternatives();
    int lines;
    for (int i = 0; i < EXPECT_DEPTH; i++) alternative[i] = END_OF_EXPECT;
    $readmemh({case_root, "/", case_name, "/alternatives.hex"}, alternative);
    lines = 0;
    while (lines < EXPECT_DEPTH && alternative[lines] != END_OF_EXPECT) lines++;
    alternative_refs = expected_count > 0 ? lines / (2 * expected_count) : 0;
    if (alternative_refs < 2 || lines != 2 * alternative_refs * expected_count)
      note_failure($sformatf("case %s: alternatives.hex holds %0d words for occasions of %0d", case_name, lines,
                             expected_count));
  endtask

  function automatic int state_class(input int state);
    return 2 * int'(state_ref[state]) + (state_paths[state] >= 2 ? 1 : 0);
  endfunction

  function automatic string state_text(input int state);
    return $sformatf("state %0d (REF_SLOT %0d, MAX_PATHS %0d, after %s)", state, state_ref[state],
                     state_paths[state], state_cause[state]);
  endfunction

  function automatic string class_words(input int class_index);
    string text = "";
    for (int w = 0; w < expected_count; w++)
      text = {text, $sformatf(" %016x", alternative[class_index * expected_count + w])};
    return text;
  endfunction

  function automatic string word_text(input int base);
    string text = "";
    for (int w = 0; w < expected_count; w++) text = {text, $sformatf(" %016x", word_log[base + w])};
    return text;
  endfunction

  // Alternative that the words of an occasion equal, or -1.
  function automatic int occasion_class(input int base);
    bit same;
    for (int c = 0; c < 2 * alternative_refs; c++) begin
      same = 1'b1;
      for (int w = 0; w < expected_count; w++)
        if (word_log[base + w] !== alternative[c * expected_count + w]) same = 1'b0;
      if (same) return c;
    end
    return -1;
  endfunction

  // settings states
  function automatic int state_begin(input logic [2:0] ref_slot, input int paths, input string cause);
    state_ref[states]   = ref_slot;
    state_paths[states] = paths;
    state_words[states] = total_words;
    state_cause[states] = cause;
    states++;
    return states - 1;
  endfunction

  task automatic change_write(input logic [11:0] address, input logic [31:0] value);
    int state;
    state = state_begin(address == ADDR_REF_SLOT ? value[2:0] : state_ref[states - 1],
                        address == ADDR_MAX_PATHS ? int'(value) : state_paths[states - 1],
                        $sformatf("write of %0d to %03x", value, address));
    reg_write_value(address, value);
    state_done = state;
  endtask

  task automatic change_by_control_reset();
    int state;
    state = state_begin(DEFAULT_REF_SLOT[2:0], int'(DEFAULT_PATHS), "control reset");

    // The defaults hold from the edge at which the reset acts, and an
    // occasion that the engine starts from then on waits for the release.
    fork
      pulse_reset(1'b0, 1'b1);
      begin
        wait (control_held);
        state_done = state;
      end
    join
    control_reset_bookkeeping();
  endtask

  // REF_SLOT and MAX_PATHS change in turn.
  task automatic change_next(input int turn);
    if (turn % 2 == 0)
      change_write(ADDR_REF_SLOT, 32'((int'(state_ref[states - 1]) + 1) % alternative_refs));
    else
      change_write(ADDR_MAX_PATHS, state_paths[states - 1] == 1 ? 32'd2 : 32'd1);
  endtask

  function automatic void occasions_started(input int last);
    for (int k = 0; k <= last && k < occasions_sent; k++)
      if (occasion_high[k] > states - 1) occasion_high[k] = states - 1;
  endfunction

  // occasions
  function automatic int occasion_begin(input int kind, input string label);
    occasion_low[occasions_sent]    = 0;
    occasion_high[occasions_sent]   = STATE_DEPTH;
    occasion_change[occasions_sent] = -1;
    occasion_kind[occasions_sent]   = kind;
    occasion_lost[occasions_sent]   = 1'b0;
    occasion_label[occasions_sent]  = label;
    occasion_beats = 0;
    occasions_sent++;
    return occasions_sent - 1;
  endfunction

  task automatic send_occasion(input int occasion, input bit quiet_hook);
    for (int i = 0; i < script_length; i++) begin
      if (script[i][63:60] != OP_BEAT) continue;
      offer_beat(script[i][47:0], quiet_hook);
      if (script_abort) return;
      occasion_beats++;
      if (script[i][39:32] == 8'd255) begin
        if (occasion_beats == 256) occasion_low[occasion] = state_done;
        station_occasion[stations_done] = occasion;
        stations_done++;
      end
    end
    words_due += expected_count;
  endtask

  // As send_beat, without gaps. With quiet_hook set, a beat blocked for
  // quiet_cycles is withdrawn while a write is made under back-pressure.
  task automatic offer_beat(input logic [47:0] beat, input bit quiet_hook);
    int blocked;
    if (!at_clk_fall()) @(negedge clk);
    chan_valid = 1'b1;
    chan_data  = beat;
    blocked    = 0;
    while (!chan_ready) begin
      @(negedge clk);
      if (script_abort) begin
        chan_valid = 1'b0;
        return;
      end
      blocked++;
      if (quiet_hook && quiet_steps < QUIET_STEPS && !chan_ready && blocked >= quiet_cycles) begin
        chan_valid = 1'b0;
        quiet_write();
        if (!at_clk_fall()) @(negedge clk);
        chan_valid = 1'b1;
        chan_data  = beat;
        blocked    = 0;
      end
    end
    beat_accepted(beat);
    @(negedge clk);
    chan_valid = 1'b0;
    chan_data  = random_beat_junk();
  endtask

  task automatic drain_occasions();
    chan_valid = 1'b0;
    while (total_words < words_due) @(negedge clk);
  endtask

  // sweep across the transfer
  function automatic string change_name(input int kind);
    case (kind)
      CHANGE_COMPUTE: return "compute reset";
      CHANGE_WRITE:   return "write";
      default:        return "control reset";
    endcase
  endfunction

  // The engine is idle, so it requests the snapshot a few cycles after the
  // first station's last beat. A write or a control reset is started
  // SNAPSHOT_LEAD control cycles before that beat plus one control cycle per
  // point. A compute reset is started COMPUTE_LEAD clk cycles before it plus
  // one clk cycle per point, so that it meets every cycle of the transfer in
  // its own domain.
  task automatic snapshot_point(input int kind, input int point);
    int occasion;
    drain_occasions();

    // One path keeps the occasion short. Before a control reset the
    // reference slot also moves from its default, so the reset changes both.
    if (kind != CHANGE_COMPUTE && state_paths[states - 1] != 1) change_write(ADDR_MAX_PATHS, 32'd1);
    if (kind == CHANGE_CONTROL && state_ref[states - 1] == DEFAULT_REF_SLOT[2:0]) change_write(ADDR_REF_SLOT, 32'd1);
    if (kind == CHANGE_COMPUTE)
      occasion = occasion_begin(kind, $sformatf("compute reset at clk cycle %0d of the transfer", point - COMPUTE_LEAD));
    else
      occasion = occasion_begin(kind, $sformatf("%s at control cycle %0d of the transfer", change_name(kind),
                                                point - SNAPSHOT_LEAD));
    fork
      send_occasion(occasion, 1'b0);
      begin
        if (kind == CHANGE_COMPUTE) begin
          wait (occasion_beats >= 256 - COMPUTE_LEAD || script_abort);
          repeat (point) @(negedge clk);
        end else begin
          wait (occasion_beats >= 256 - 4 * SNAPSHOT_LEAD || script_abort);
          repeat (point) @(negedge ctrl_clk);
        end
        case (kind)
          CHANGE_COMPUTE: begin
            // without jitter, so that each point is one clk cycle on
            reset_jitter = 1'b0;
            pulse_reset(1'b1, 1'b0);
            reset_jitter = 1'b1;
            compute_reset_bookkeeping();
          end
          CHANGE_WRITE: begin
            change_next(point);
            occasion_change[occasion] = states - 1;
          end
          default: begin
            change_by_control_reset();
            occasion_change[occasion] = states - 1;
          end
        endcase
      end
    join
    if (kind == CHANGE_COMPUTE) begin
      // the reset also clears every word still queued
      occasion_lost[occasion] = 1'b1;
      settle_compute();
      words_due    = total_words;
      script_abort = 1'b0;
      tracker_reset();
    end
  endtask

  // writes under back-pressure
  task automatic quiet_write();
    int oldest;
    if (stations_done < MACROS) begin
      note_failure($sformatf("channel blocked with only %0d stations complete", stations_done));
      return;
    end
    oldest = station_occasion[stations_done - MACROS];
    occasions_started(oldest);
    change_next(quiet_steps + 1);
    for (int k = oldest + 1; k < occasions_sent; k++)
      if (occasion_low[k] < state_done) occasion_low[k] = state_done;
    $display("back-pressure stop %0d: %0d stations complete, engine in occasion %0d, %s", quiet_steps,
             stations_done, oldest, state_text(state_done));

    // One to three words are taken, so that the Kalman unit stops in
    // different places, and the last stop ends the back-pressure.
    quiet_steps++;
    if (quiet_steps == QUIET_STEPS) begin
      meas_mode = MEAS_RANDOM;
      return;
    end
    meas_allowance = (quiet_steps - 1) % 3 + 1;
    while (meas_allowance > 0) @(negedge clk);
  endtask

  task automatic backpressure_writes();
    int occasion;
    drain_occasions();
    if (state_paths[states - 1] != 1) change_write(ADDR_MAX_PATHS, 32'd1);
    meas_mode      = MEAS_HOLD;
    meas_allowance = 0;

    // the engine runs the first occasion
    occasion = occasion_begin(CHANGE_WRITE, "write while the engine runs it");
    send_occasion(occasion, 1'b0);
    idle_cycles(START_MARGIN);
    occasions_started(occasion);
    change_next(1);

    // Ingest is between occasions while the engine lags. MAX_PATHS returns
    // to one first, which keeps the stations short.
    occasion = occasion_begin(CHANGE_WRITE, "write between occasions at ingest");
    send_occasion(occasion, 1'b0);
    change_next(1);
    occasion = occasion_begin(CHANGE_WRITE, "write between occasions at ingest");
    send_occasion(occasion, 1'b0);
    change_next(0);

    while (quiet_steps < QUIET_STEPS && occasions_sent < OCCASION_DEPTH - 1) begin
      occasion = occasion_begin(CHANGE_WRITE, "under back-pressure");
      send_occasion(occasion, 1'b1);
    end
    if (quiet_steps < QUIET_STEPS)
      note_failure($sformatf("the channel stayed blocked only %0d times under back-pressure", quiet_steps));
    occasion = occasion_begin(CHANGE_WRITE, "after the release");
    send_occasion(occasion, 1'b0);
    drain_occasions();
  endtask

  // occasion check
  int sweep_new [3];
  int sweep_old [3];

  task automatic check_occasion_states();
    int base;
    int previous;
    int low;
    int high;
    int found;
    int class_index;
    base     = 0;
    previous = 0;
    for (int k = 0; k < occasions_sent && failures < ERROR_LIMIT; k++) begin
      if (occasion_lost[k]) continue;
      low  = occasion_low[k] > previous ? occasion_low[k] : previous;
      high = occasion_high[k] < states - 1 ? occasion_high[k] : states - 1;
      for (int s = 1; s < states; s++)
        if (state_words[s] > base && s - 1 < high) high = s - 1;
      class_index = occasion_class(base);
      found = -1;
      for (int s = low; s <= high && class_index >= 0 && found < 0; s++)
        if (state_class(s) == class_index) found = s;
      if (class_index < 0) begin
        note_failure($sformatf("occasion %0d (%s): words%s are no alternative; %s gives%s, %s gives%s", k,
                               occasion_label[k], word_text(base), state_text(low), class_words(state_class(low)),
                               state_text(high), class_words(state_class(high))));
      end else if (found < 0) begin
        note_failure($sformatf("occasion %0d (%s): words%s are those of REF_SLOT %0d MAX_PATHS %0d, no state from %s to %s",
                               k, occasion_label[k], word_text(base), class_index / 2, class_index % 2 + 1,
                               state_text(low), state_text(high)));
      end else begin
        if (trace) $display("trace occasion %0d (%s): %s", k, occasion_label[k], state_text(found));
        if (occasion_change[k] >= 0) begin
          if (found >= occasion_change[k]) sweep_new[occasion_kind[k]]++;
          else sweep_old[occasion_kind[k]]++;
        end
        previous = found;
      end
      base += expected_count;
    end
  endtask

  task automatic test_reset_snapshot();
    int          points;
    int          lanes;
    logic [31:0] capability;

    load_case(case_list);
    load_alternatives();
    if (alternative_refs < 2) return;
    reg_read_value(ADDR_CAPABILITY, capability);
    lanes = int'(capability[3:0]);
    if (lanes < 3 || lanes > 6) note_failure($sformatf("CAPABILITY reads %08x", capability));
    quiet_cycles = 4 * (16384 / (lanes > 0 ? lanes : 1) + 1600) + 1000;
    void'(state_begin(DEFAULT_REF_SLOT[2:0], int'(DEFAULT_PATHS), "power-up"));
    check_words = 1'b0;

    chan_gap_percent  = 0;
    chan_drop_percent = 0;
    meas_mode         = MEAS_RANDOM;
    // Four compute resets, one clk cycle apart, go with each control cycle.
    points = window > 0 ? window : 10;
    for (int point = 0; point < points; point++) begin
      for (int step = 0; step < 4; step++) snapshot_point(CHANGE_COMPUTE, 4 * point + step);
      snapshot_point(CHANGE_WRITE, point);
      snapshot_point(CHANGE_CONTROL, point);
    end
    backpressure_writes();
    check_occasion_states();

    $display("snapshot sweep: writes reached the occasion in transfer %0d times and the next one %0d times",
             sweep_new[CHANGE_WRITE], sweep_old[CHANGE_WRITE]);
    $display("snapshot sweep: control resets reached the occasion in transfer %0d times and the next one %0d times",
             sweep_new[CHANGE_CONTROL], sweep_old[CHANGE_CONTROL]);
    $display("settings: %0d occasions, %0d lost to compute resets, %0d changes, %0d writes with the channel blocked",
             occasions_sent, compute_resets, states - 1, quiet_steps);
    if (sweep_new[CHANGE_WRITE] == 0 || sweep_old[CHANGE_WRITE] == 0
        || sweep_new[CHANGE_CONTROL] == 0 || sweep_old[CHANGE_CONTROL] == 0)
      note_failure("the sweep did not cross the snapshot with both writes and control resets");
  endtask

  // --------------------------------------------------------------------------
  // Register port
  // --------------------------------------------------------------------------
  task automatic register_map();
    logic [31:0] data;
    logic [11:0] unlisted [6] = '{12'h008, 12'h02C, 12'h03C, 12'h0FC, 12'h140, 12'hFFC};
    reg_expect(ADDR_ID, ID_VALUE, "ID");
    reg_read_value(ADDR_CAPABILITY, data);
    if (data[31:11] != 0 || data[10:8] != 3'd4 || data[7:4] != 4'd8 || data[3:0] < 3 || data[3:0] > 6)
      note_failure($sformatf("CAPABILITY reads %08x", data));
    expect_defaults("defaults");
    foreach (unlisted[i]) begin
      reg_write_value(unlisted[i], 32'hFFFF_FFFF);
      reg_expect(unlisted[i], 32'd0, "unlisted address");
    end

    // byte addresses off the word boundary are unlisted
    reg_expect(12'h001, 32'd0, "byte address 001");
    reg_expect(12'h016, 32'd0, "byte address 016");
    reg_expect(12'h102, 32'd0, "byte address 102");
    reg_write_value(12'h012, 32'd5);
    reg_expect(ADDR_REF_SLOT, DEFAULT_REF_SLOT, "REF_SLOT after a write to byte address 012");
    reg_write_value(ADDR_ID, 32'h1234_5678);
    reg_expect(ADDR_ID, ID_VALUE, "write to ID");
    reg_write_value(ADDR_CAPABILITY, 32'hFFFF_FFFF);
    reg_write_value(ADDR_STATUS, 32'hFFFF_FFFF);
    reg_write_value(ADDR_RECORD + 12'h8, 32'hFFFF_FFFF);
    reg_expect(ADDR_RECORD + 12'h8, 32'd0, "write to RECORD_LO[1]");
    reg_expect(ADDR_RECORD + 12'hC, 32'd0, "RECORD_HI[1]");

    // stored ranges
    reg_write_value(ADDR_MAX_PATHS, 32'd0);
    reg_expect(ADDR_MAX_PATHS, 32'd1, "MAX_PATHS clamp of 0");
    reg_write_value(ADDR_MAX_PATHS, 32'd6);
    reg_expect(ADDR_MAX_PATHS, 32'd4, "MAX_PATHS clamp of 6");
    reg_write_value(ADDR_MAX_PATHS, 32'd2);
    reg_expect(ADDR_MAX_PATHS, 32'd2, "MAX_PATHS 2");
    reg_write_value(ADDR_RATIO, 32'hFFC0_0001);
    reg_expect(ADDR_RATIO, 32'h3F80_0000, "ratio clamp of NaN");
    reg_write_value(ADDR_RATIO, 32'h3F80_0000);
    reg_expect(ADDR_RATIO, 32'h3F80_0000, "ratio of 1.0");
    reg_write_value(ADDR_RATIO, 32'hBF00_0000);
    reg_expect(ADDR_RATIO, 32'hBF00_0000, "ratio of -0.5");
    reg_write_value(ADDR_Q_PHASE, 32'h8000_0000);
    reg_expect(ADDR_Q_PHASE, 32'h0080_0000, "Q_PHASE clamp of -0");
    reg_write_value(ADDR_Q_RATE, 32'h7F80_0000);
    reg_expect(ADDR_Q_RATE, 32'h3F80_0000, "Q_RATE clamp of infinity");
    reg_write_value(ADDR_R_MEAS, 32'h0080_0001);
    reg_expect(ADDR_R_MEAS, 32'h0080_0001, "R_MEAS just above the clamp");
    reg_write_value(ADDR_REF_SLOT, 32'd6);
    reg_expect(ADDR_REF_SLOT, 32'd6, "REF_SLOT");
    reg_write_value(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF);
    reg_expect(ADDR_IRQ_ENABLE, 32'h7, "IRQ_ENABLE width");
    reg_write_value(ADDR_IRQ_ENABLE, 32'd0);
    write_defaults();
    expect_defaults("defaults restored");
  endtask

  // A low-word read, a new word of the slot, then the high-word read: the
  // pair must be one record, and the high word must stay the latched one
  // until the next low-word read.
  int straddles = 0;
  int straddle_attempts = 0;

  function automatic bit case_word(input logic [63:0] word);
    if (word == 64'd0) return 1'b1;
    for (int i = 0; i < expected_count; i++) if (expected[i] == word) return 1'b1;
    return 1'b0;
  endfunction

  // The next expected word of a slot after the ones seen, or all ones.
  function automatic logic [63:0] next_word_of_slot(input int slot);
    int count = 0;
    for (int i = 0; i < expected_count; i++)
      if (expected[i][56:54] == 3'(slot)) begin
        if (count == slot_words[slot]) return expected[i];
        count++;
      end
    return END_OF_EXPECT;
  endfunction

  task automatic straddle_read(input int slot);
    logic [31:0] low;
    logic [31:0] high;
    logic [31:0] high_again;
    logic [31:0] low_after;
    logic [31:0] high_after;
    int          words_before;
    logic [63:0] current;
    logic [63:0] next;
    words_before = slot_words[slot];
    current      = last_word[slot];
    next         = next_word_of_slot(slot);
    reg_read_value(ADDR_RECORD + 12'(8 * slot), low);
    while (slot_words[slot] == words_before && !script_done) @(negedge ctrl_clk);
    repeat (random_range(RANDOM_REG, 8, 300)) @(negedge ctrl_clk);
    reg_read_value(ADDR_RECORD + 12'(8 * slot + 4), high);
    if ({high, low} != current && {high, low} != next)
      note_failure($sformatf("RECORD[%0d] pair %08x_%08x read across an update is neither %016x nor %016x",
                             slot, high, low, current, next));
    reg_read_value(ADDR_RECORD + 12'(8 * slot + 4), high_again);
    if (high_again != high)
      note_failure($sformatf("RECORD_HI[%0d] changed from %08x to %08x without a RECORD_LO read", slot, high, high_again));
    reg_read_value(ADDR_RECORD + 12'(8 * slot), low_after);
    reg_read_value(ADDR_RECORD + 12'(8 * slot + 4), high_after);
    if (!case_word({high_after, low_after}))
      note_failure($sformatf("RECORD[%0d] pair %08x_%08x matches no word of the case", slot, high_after, low_after));
    if ({high_after, low_after} != {high, low}) straddles++;
    straddle_attempts++;
  endtask

  task automatic register_traffic();
    logic [31:0] data;
    int          choice;
    int          slot;
    while (!script_done) begin
      choice = random_range(RANDOM_REG, 0, 9);
      case (choice)
        0, 1, 2, 3: begin
          slot = -1;
          for (int s = 0; s < 8; s++)
            if (last_word_valid[s] && next_word_of_slot(s) != END_OF_EXPECT
                && next_word_of_slot(s)[31:0] != last_word[s][31:0] && (slot < 0 || random_range(RANDOM_REG, 0, 1) == 0))
              slot = s;
          if (slot >= 0) straddle_read(slot);
          else repeat (20) @(negedge ctrl_clk);
        end
        4: reg_expect(ADDR_ID, ID_VALUE, "ID during traffic");
        5: reg_read_value(ADDR_STATUS, data);
        6: reg_read_value(ADDR_IRQ_STATUS, data);
        7: reg_write_value(ADDR_IRQ_ENABLE, 32'(random_range(RANDOM_REG, 0, 7)));
        8: if (tracker_closed_words < expected_count) reg_write_value(ADDR_IRQ_STATUS, 32'h4);
        default: repeat (random_range(RANDOM_REG, 1, 30)) @(negedge ctrl_clk);
      endcase
    end
  endtask

  task automatic irq_sequence();
    reg_write_value(ADDR_IRQ_ENABLE, 32'h0);
    reg_poll(ADDR_IRQ_STATUS, 32'h4, 32'h4, 64, "IRQ_STATUS[2] after measured occasions");
    repeat (3) @(negedge ctrl_clk);
    if (reg_irq) note_failure("reg_irq high with IRQ_ENABLE clear");
    reg_write_value(ADDR_IRQ_ENABLE, 32'h4);
    repeat (3) @(negedge ctrl_clk);
    if (!reg_irq) note_failure("reg_irq low with IRQ_STATUS[2] and IRQ_ENABLE[2] set");
    reg_write_value(ADDR_IRQ_STATUS, 32'h3);
    reg_expect(ADDR_IRQ_STATUS, 32'h4, "IRQ_STATUS after clearing bits 1:0");
    repeat (3) @(negedge ctrl_clk);
    if (!reg_irq) note_failure("reg_irq fell after a clear of other bits");
    reg_write_value(ADDR_IRQ_STATUS, 32'h0);
    reg_expect(ADDR_IRQ_STATUS, 32'h4, "IRQ_STATUS after a write of zero");
    reg_write_value(ADDR_IRQ_STATUS, 32'h4);
    reg_expect(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS after clearing bit 2");
    repeat (3) @(negedge ctrl_clk);
    if (reg_irq) note_failure("reg_irq high after IRQ_STATUS was cleared");
    reg_expect(ADDR_STATUS, 32'(occasions_seen) << 16, "STATUS after the clears");
  endtask

  task automatic test_regport();
    load_case(case_list);
    reg_hold_max = 4;
    reg_gap_max  = 2;
    register_map();
    begin_case();
    random_traffic();
    drain_checks = 1'b0;
    fork
      run_script(0);
      register_traffic();
    join
    if (received != expected_count)
      note_failure($sformatf("case %s with register traffic: %0d of %0d words", case_name, received, expected_count));
    if (straddles == 0) note_failure("no RECORD_LO and RECORD_HI pair straddled a record update");
    if (reg_late_release == 0) note_failure("no request was released late");
    $display("register port: %0d accesses, %0d late releases, %0d of %0d record reads straddled an update",
             reg_accesses, reg_late_release, straddles, straddle_attempts);
    irq_sequence();
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================
  initial begin : main
    real power_up_ns;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%s", case_list));
    void'($value$plusargs("case_root=%s", case_root));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("repeats=%d", repeats));
    void'($value$plusargs("window=%d", window));
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    early_writes = $test$plusargs("early_writes");
    trace        = $test$plusargs("trace");
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) clk_period_ns = 1.017253;
    for (int i = 0; i < 4; i++) random_state[i] = 32'h9E37_79B9 * (seed + 1) + 32'h7F4A_7C15 * (i + 1);
    for (int i = 0; i < 8; i++) void'(random_next(i % 4));
    ctrl_offset_ns  = 0.137 + 3.1 * random_fraction(RANDOM_TEST);
    reset_length_ns = real'(RESET_CTRL_CYCLES) * CTRL_PERIOD_NS;
    if (case_list == "") begin
      case (test_name)
        "workload":       case_list = "workload";
        "reset_control":  case_list = "basic";
        "reset_snapshot": case_list = "snapshot";
        "regport":        case_list = "basic";
        "cases":          case_list = "basic";
        default:          case_list = "fraction";
      endcase
    end
    for (int s = 0; s < 8; s++) begin
      last_word[s]  = '0;
      slot_words[s] = 0;
    end
    setup_done = 1'b1;
    $display("test %s, cases %s, seed %0d, clk %0.6f ns, ctrl_clk %0.6f ns offset %0.3f ns",
             test_name, case_list, seed, clk_period_ns, CTRL_PERIOD_NS, ctrl_offset_ns);

    // Power-up reset. The reset_both run releases both resets together after
    // exactly eight ctrl_clk cycles of running clocks, the minimum length,
    // which a gate-level run starts from a random state.
    if (test_name == "reset_both") begin
      #(0.001);
      power_up_ns = ctrl_start_ns + reset_length_ns;
      while (!clear_of_edges(power_up_ns)) power_up_ns += 0.017;
      #(power_up_ns - $realtime);
      ctrl_rst_n = 1'b1;
      rst_n      = 1'b1;
    end else begin
      #(reset_length_ns + 3.0 * CTRL_PERIOD_NS);
      #(0.011 + random_fraction(RANDOM_TEST));
      ctrl_rst_n = 1'b1;
      #(0.013 + random_fraction(RANDOM_TEST));
      rst_n = 1'b1;
    end
    settle_compute();
    settle_control();
    outputs_known = 1'b1;
    @(negedge clk);

    case (test_name)
      "workload":       test_workload();
      "cases":          test_cases();
      "stall":          test_stall();
      "reset_compute":  test_reset_compute();
      "reset_control":  test_reset_control();
      "reset_both":     test_reset_both();
      "reset_snapshot": test_reset_snapshot();
      "regport":        test_regport();
      default:          note_failure({"unknown test ", test_name});
    endcase

    repeat (20) @(negedge clk);
    $display("test %s: %0d words, %0d beats, %0d framing errors, %0d register accesses, %0d compute and %0d control resets, %0d clk cycles",
             test_name, total_words, beats_accepted, tracker_errors, reg_accesses, compute_resets, control_resets, clk_cycle);
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %s: %0d failures", test_name, failures);
    $finish;
  end

endmodule
