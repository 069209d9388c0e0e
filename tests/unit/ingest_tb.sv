// ----------------------------------------------------------------------------
// ingest_tb.sv
// Ingest framing, pool and bank testbench
// ----------------------------------------------------------------------------
`timescale 1ps / 1ps

module ingest_tb;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        scan_en = 1'b0;

  logic        chan_valid = 1'b0;
  logic        chan_ready;
  logic [47:0] chan_data = '0;

  logic        ing_ce;
  logic        ing_we;
  logic [2:0]  ing_macro;
  logic [7:0]  ing_addr;
  logic [63:0] ing_wdata;

  logic        q_valid;
  logic        q_ready = 1'b0;
  logic        q_marker;
  logic [2:0]  q_macro;
  logic [2:0]  q_slot;
  logic        release_valid = 1'b0;
  logic [2:0]  release_macro = '0;
  logic        framing_error;

  logic        eng_ce = 1'b0;
  logic        eng_we = 1'b0;
  logic [2:0]  eng_macro = '0;
  logic [7:0]  eng_addr = '0;
  logic [63:0] eng_wdata = '0;
  logic [63:0] rd_word;

  always begin
    #508 clk = 1'b1;
    #509 clk = 1'b0;
  end

  cpm_ingest dut (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .chan_valid    (chan_valid),
    .chan_ready    (chan_ready),
    .chan_data     (chan_data),
    .ing_ce        (ing_ce),
    .ing_we        (ing_we),
    .ing_macro     (ing_macro),
    .ing_addr      (ing_addr),
    .ing_wdata     (ing_wdata),
    .q_valid       (q_valid),
    .q_ready       (q_ready),
    .q_marker      (q_marker),
    .q_macro       (q_macro),
    .q_slot        (q_slot),
    .release_valid (release_valid),
    .release_macro (release_macro),
    .framing_error (framing_error)
  );

  cpm_bank bank (
    .clk       (clk),
    .scan_en   (scan_en),
    .ing_ce    (ing_ce),
    .ing_we    (ing_we),
    .ing_macro (ing_macro),
    .ing_addr  (ing_addr),
    .ing_wdata (ing_wdata),
    .eng_ce    (eng_ce),
    .eng_we    (eng_we),
    .eng_macro (eng_macro),
    .eng_addr  (eng_addr),
    .eng_wdata (eng_wdata),
    .rd_word   (rd_word)
  );

  int errors = 0;

  // ==========================================================================
  // Framing model
  // ==========================================================================
  // Written from the framing rules beat by beat, in the order the beats are
  // transferred. Expected queue entries carry the station data for the
  // consumer to compare against the macro.
  typedef enum int {M_DISCARDING, M_AWAITING, M_IN_STATION} model_mode_t;

  localparam int STATION_IDS = 64;

  model_mode_t model_mode;
  logic [2:0]  model_slot;
  logic        model_last;
  int          model_expect;
  logic [7:0]  model_accepted;
  logic        model_open;
  int          model_errors;
  int          model_station_id;
  int          model_completed;
  logic [31:0] station_words [STATION_IDS][256];

  typedef struct packed {
    logic       marker;
    logic [2:0] slot;
    logic [7:0] id;
  } expected_entry_t;

  expected_entry_t expected_queue[$];

  task automatic model_reset();
    model_mode     = M_DISCARDING;
    model_accepted = '0;
    model_open     = 1'b0;
    expected_queue.delete();
  endtask

  task automatic model_marker();
    expected_entry_t entry;
    if (model_open) begin
      entry = '{marker: 1'b1, slot: 3'd0, id: 8'd0};
      expected_queue.push_back(entry);
      model_open     = 1'b0;
      model_accepted = '0;
    end
  endtask

  task automatic model_beat(input logic [47:0] beat);
    logic [7:0]      index;
    logic [2:0]      slot;
    logic            last_subcarrier;
    logic            last_station;
    logic [2:0]      reserved;
    logic            in_order;
    expected_entry_t entry;

    index           = beat[39:32];
    slot            = beat[42:40];
    last_subcarrier = beat[43];
    last_station    = beat[44];
    reserved        = beat[47:45];

    if (model_mode != M_IN_STATION) begin
      if (index == 0) begin
        if (reserved != 0 || last_subcarrier) begin
          model_errors++;
          model_mode = M_DISCARDING;
          if (last_station)
            model_marker();
        end else begin
          if (model_accepted[slot])
            model_marker();
          model_mode       = M_IN_STATION;
          model_slot       = slot;
          model_last       = last_station;
          model_expect     = 1;
          model_station_id = (model_station_id + 1) % STATION_IDS;
          station_words[model_station_id][0] = beat[31:0];
        end
      end else if (model_mode == M_AWAITING) begin
        model_errors++;
        model_mode = M_DISCARDING;
      end
    end else begin
      in_order = (int'(index) == model_expect) && (slot == model_slot) && (last_station == model_last)
              && (reserved == 0) && (last_subcarrier == (model_expect == 255));
      if (in_order) begin
        station_words[model_station_id][index] = beat[31:0];
        if (model_expect == 255) begin
          entry = '{marker: 1'b0, slot: model_slot, id: 8'(model_station_id)};
          expected_queue.push_back(entry);
          model_completed++;
          model_open = 1'b1;
          model_accepted[model_slot] = 1'b1;
          if (model_last)
            model_marker();
          model_mode = M_AWAITING;
        end else begin
          model_expect++;
        end
      end else begin
        model_errors++;
        model_mode = M_DISCARDING;
        if (model_last || last_station)
          model_marker();
      end
    end
  endtask

  // ==========================================================================
  // Stream driver
  // ==========================================================================
  int gap_percent = 0;
  int beats_sent  = 0;

  function automatic logic [47:0] make_beat(input int index, input int slot, input bit last_station,
                                             input logic [31:0] iq);
    logic [47:0] beat;
    beat        = '0;
    beat[31:0]  = iq;
    beat[39:32] = 8'(index);
    beat[42:40] = 3'(slot);
    beat[43]    = (index == 255);
    beat[44]    = last_station;
    return beat;
  endfunction

  task automatic send_beat(input logic [47:0] beat);
    while (gap_percent > 0 && $urandom_range(99) < gap_percent) begin
      chan_valid <= #1 1'b0;
      chan_data  <= #1 {$urandom, $urandom};
      @(posedge clk);
    end
    chan_valid <= #1 1'b1;
    chan_data  <= #1 beat;
    do @(posedge clk); while (!chan_ready);
    model_beat(beat);
    beats_sent++;
    chan_valid <= #1 1'b0;
  endtask

  typedef logic [47:0] beat_list_t[$];

  function automatic beat_list_t station_beats(input int slot, input bit last_station);
    beat_list_t beats;
    for (int k = 0; k < 256; k++)
      beats.push_back(make_beat(k, slot, last_station, $urandom));
    return beats;
  endfunction

  task automatic send_list(input beat_list_t beats);
    foreach (beats[i])
      send_beat(beats[i]);
  endtask

  task automatic send_station(input int slot, input bit last_station);
    send_list(station_beats(slot, last_station));
  endtask

  // ==========================================================================
  // Engine-side consumer
  // ==========================================================================
  // Pops the queue, reads every word of a station back through the engine
  // port and releases the macro after a delay.
  bit          consumer_enable = 1'b1;
  bit          direct_bank = 1'b0;
  int          release_delay_max = 8;
  int          consumed_stations = 0;
  int          consumed_markers = 0;
  int          released = 0;
  logic [7:0]  active_macros = '0;

  typedef enum int {C_IDLE, C_READ, C_DRAIN, C_HOLD} consumer_state_t;

  consumer_state_t consumer_state = C_IDLE;
  logic [2:0]      consumer_macro;
  int              consumer_id;
  int              consumer_address;
  int              consumer_hold;
  int              read_pipe_valid[3];
  int              read_pipe_address[3];

  always @(posedge clk) begin
    if (rst) begin
      consumer_state <= C_IDLE;
      q_ready        <= #1 1'b0;
      eng_ce         <= #1 1'b0;
      release_valid  <= #1 1'b0;
      active_macros  <= '0;
      for (int i = 0; i < 3; i++) read_pipe_valid[i] = 0;
    end else begin
      release_valid <= #1 1'b0;
      if (!direct_bank)
        eng_ce <= #1 1'b0;

      // read returns: request at edge E, rd_word holds the word after E + 2
      if (read_pipe_valid[2] != 0) begin
        logic [63:0] expected_word;
        expected_word = {station_words[consumer_id][read_pipe_address[2]],
                         station_words[consumer_id][read_pipe_address[2]]};
        if (rd_word !== expected_word) begin
          errors++;
          if (errors < 20)
            $display("ERROR macro %0d word %0d reads %h, expected %h", consumer_macro,
                     read_pipe_address[2], rd_word, expected_word);
        end
      end
      read_pipe_valid[2]   = read_pipe_valid[1];
      read_pipe_address[2] = read_pipe_address[1];
      read_pipe_valid[1]   = read_pipe_valid[0];
      read_pipe_address[1] = read_pipe_address[0];
      read_pipe_valid[0]   = 0;

      case (consumer_state)
        C_IDLE: begin
          if (q_valid && q_ready) begin
            expected_entry_t entry;
            q_ready <= #1 1'b0;
            if (expected_queue.size() == 0) begin
              errors++;
              $display("ERROR queue entry marker=%0d slot=%0d with nothing expected", q_marker, q_slot);
            end else begin
              entry = expected_queue.pop_front();
              if (entry.marker != q_marker || (!q_marker && entry.slot != q_slot)) begin
                errors++;
                $display("ERROR queue entry marker=%0d slot=%0d, expected marker=%0d slot=%0d",
                         q_marker, q_slot, entry.marker, entry.slot);
              end else if (q_marker) begin
                consumed_markers++;
              end else begin
                if (active_macros[q_macro]) begin
                  errors++;
                  $display("ERROR macro %0d handed out twice", q_macro);
                end
                active_macros[q_macro] <= 1'b1;
                consumer_macro   <= q_macro;
                consumer_id      <= int'(entry.id);
                consumer_address <= 0;
                consumer_state   <= C_READ;
              end
            end
          end else begin
            q_ready <= #1 consumer_enable;
          end
        end
        C_READ: begin
          eng_ce    <= #1 1'b1;
          eng_we    <= #1 1'b0;
          eng_macro <= #1 consumer_macro;
          eng_addr  <= #1 8'(consumer_address);
          read_pipe_valid[0]   = 1;
          read_pipe_address[0] = consumer_address;
          consumer_address <= consumer_address + 1;
          if (consumer_address == 255)
            consumer_state <= C_DRAIN;
        end
        C_DRAIN: begin
          if (read_pipe_valid[1] == 0 && read_pipe_valid[2] == 0) begin
            consumer_hold  <= $urandom_range(release_delay_max);
            consumer_state <= C_HOLD;
          end
        end
        C_HOLD: begin
          if (consumer_hold == 0) begin
            if (consumer_enable) begin
              release_valid  <= #1 1'b1;
              release_macro  <= #1 consumer_macro;
              active_macros[consumer_macro] <= 1'b0;
              consumed_stations++;
              consumer_state <= C_IDLE;
            end
          end else begin
            consumer_hold <= consumer_hold - 1;
          end
        end
        default: consumer_state <= C_IDLE;
      endcase
    end
  end

  // ==========================================================================
  // Monitors
  // ==========================================================================
  int   framing_pulses = 0;
  int   cycles_since_reset = 0;
  logic reset_seen_last = 1'b0;
  int   in_use_now;
  int   in_use_last = 0;
  int   ready_low_cycles = 0;

  always @(posedge clk) begin
    if (release_valid)
      released++;
    in_use_now = model_completed - released;
    if (rst) begin
      cycles_since_reset = 0;
    end else begin
      cycles_since_reset++;
      if (framing_error)
        framing_pulses++;
      if (!chan_ready)
        ready_low_cycles++;
      // ready may fall only with every macro held by full or active stations
      if (!chan_ready && cycles_since_reset > 1 && in_use_now < 8 && in_use_last < 8) begin
        errors++;
        if (errors < 20)
          $display("ERROR chan_ready low with %0d macros in use", in_use_now);
      end
    end
    if (reset_seen_last && chan_ready) begin
      errors++;
      $display("ERROR chan_ready high during reset");
    end
    if (ing_ce && !ing_we) begin
      errors++;
      $display("ERROR ingest read request");
    end
    reset_seen_last = rst;
    in_use_last     = in_use_now;
  end

  // ==========================================================================
  // Scenario helpers
  // ==========================================================================
  int scenario_errors_base;
  int checks_passed = 0;
  int checks_failed = 0;

  task automatic reset_dut(input int cycles);
    rst        <= #1 1'b1;
    chan_valid <= #1 1'b0;
    repeat (cycles) @(posedge clk);
    model_reset();
    model_completed  = 0;
    released         = 0;
    model_errors     = 0;
    framing_pulses   = 0;
    rst <= #1 1'b0;
    @(posedge clk);
  endtask

  task automatic drain(input int limit);
    int waited;
    waited = 0;
    while ((expected_queue.size() != 0 || q_valid || consumer_state != C_IDLE) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    repeat (4) @(posedge clk);
  endtask

  task automatic finish_scenario(input string name);
    drain(200000);
    if (expected_queue.size() != 0 || q_valid) begin
      errors++;
      $display("ERROR %s: %0d queue entries never arrived", name, expected_queue.size());
    end
    if (framing_pulses != model_errors) begin
      errors++;
      $display("ERROR %s: %0d framing errors flagged, expected %0d", name, framing_pulses, model_errors);
    end
    if (errors == scenario_errors_base) begin
      checks_passed++;
      $display("PASS %s (stations %0d, markers %0d, framing errors %0d)", name, consumed_stations,
               consumed_markers, framing_pulses);
    end else begin
      checks_failed++;
      $display("FAIL %s", name);
    end
    scenario_errors_base = errors;
    consumed_stations = 0;
    consumed_markers  = 0;
    model_errors      = 0;
    framing_pulses    = 0;
  endtask

  // ==========================================================================
  // Scenarios
  // ==========================================================================
  initial begin
    beat_list_t beats;
    int         exhaustion_base;
    bit         ninth_done;

    model_station_id = 0;
    model_completed  = 0;
    model_errors     = 0;
    scenario_errors_base = 0;
    model_reset();
    reset_dut(8);

    // clean occasion of three stations
    send_station(0, 0);
    send_station(1, 0);
    send_station(2, 1);
    finish_scenario("clean occasion");

    // front end resumes mid-station after reset, no error expected
    reset_dut(8);
    beats = station_beats(4, 0);
    for (int k = 100; k < 256; k++) send_beat(beats[k]);
    send_station(4, 0);
    send_station(5, 1);
    finish_scenario("resume mid-station after reset");

    // short station: the index 0 that breaks it is not a start
    beats = station_beats(1, 0);
    for (int k = 0; k < 100; k++) send_beat(beats[k]);
    send_station(2, 0);
    send_station(3, 1);
    finish_scenario("short station");

    // long station: no last flag at 255
    beats = station_beats(1, 0);
    beats[255][43] = 1'b0;
    send_list(beats);
    send_station(1, 1);
    finish_scenario("long station");

    // skipped index
    beats = station_beats(2, 0);
    beats.delete(50);
    send_list(beats);
    send_station(2, 1);
    finish_scenario("skipped index");

    // repeated index
    beats = station_beats(2, 0);
    beats[51][39:32] = 8'd50;
    send_list(beats);
    send_station(2, 1);
    finish_scenario("repeated index");

    // slot change inside a station
    beats = station_beats(3, 0);
    beats[77][42:40] = 3'd4;
    send_list(beats);
    send_station(3, 1);
    finish_scenario("slot change");

    // early last-subcarrier flag
    beats = station_beats(3, 0);
    beats[100][43] = 1'b1;
    send_list(beats);
    send_station(3, 1);
    finish_scenario("early last flag");

    // reserved bits at the start and inside
    beats = station_beats(0, 0);
    beats[0][45] = 1'b1;
    send_list(beats);
    beats = station_beats(0, 0);
    beats[200][47] = 1'b1;
    send_list(beats);
    send_station(0, 1);
    finish_scenario("reserved bits");

    // last flag at index 0
    beats = station_beats(6, 0);
    beats[0][43] = 1'b1;
    send_list(beats);
    send_station(6, 1);
    finish_scenario("last flag at index 0");

    // stray beat where a station must start
    send_station(0, 0);
    send_beat(make_beat(5, 0, 0, 32'h1234_5678));
    send_station(1, 1);
    finish_scenario("stray beat between stations");

    // repeated slot closes the occasion
    send_station(0, 0);
    send_station(1, 0);
    send_station(0, 0);
    send_station(2, 1);
    finish_scenario("repeated slot closes occasion");

    // repeated slot of a dropped station does not close it
    beats = station_beats(1, 0);
    for (int k = 0; k < 30; k++) send_beat(beats[k]);
    send_station(0, 0);
    send_station(1, 0);
    send_station(2, 1);
    finish_scenario("dropped slot may return");

    // dropped last station still closes its occasion
    send_station(0, 0);
    send_station(1, 0);
    beats = station_beats(2, 1);
    for (int k = 0; k < 120; k++) send_beat(beats[k]);
    send_station(3, 0);
    send_station(4, 1);
    finish_scenario("dropped last station closes occasion");

    // last-station flag raised only on the violating beat
    send_station(5, 0);
    beats = station_beats(6, 0);
    beats[60][44] = 1'b1;
    send_list(beats);
    send_station(7, 1);
    finish_scenario("last-station flag on violating beat");

    // bad start carrying the last-station flag
    send_station(5, 0);
    beats = station_beats(6, 1);
    beats[0][46] = 1'b1;
    send_list(beats);
    send_station(7, 1);
    finish_scenario("bad start closes occasion");

    // an occasion whose every station was dropped queues nothing
    beats = station_beats(2, 1);
    for (int k = 0; k < 10; k++) send_beat(beats[k]);
    send_station(2, 1);
    finish_scenario("empty occasion");

    // pool exhaustion: the engine holds back, ready falls at the ninth start
    consumer_enable = 1'b0;
    repeat (4) @(posedge clk);
    for (int s = 0; s < 8; s++) send_station(s, 0);
    exhaustion_base = beats_sent;
    ninth_done = 1'b0;
    fork
      begin
        send_station(0, 1);
        ninth_done = 1'b1;
      end
    join_none
    repeat (600) @(posedge clk);
    if (beats_sent - exhaustion_base > 1 || chan_ready) begin
      errors++;
      $display("ERROR pool exhaustion: ninth station not held back (%0d beats, ready %0d)",
               beats_sent - exhaustion_base, chan_ready);
    end
    consumer_enable = 1'b1;
    while (!ninth_done) @(posedge clk);
    finish_scenario("pool exhaustion back-pressure");

    // compute reset at every beat of a station
    for (int k = 0; k < 256; k++) begin
      beats = station_beats(k % 8, 0);
      for (int j = 0; j <= k; j++) send_beat(beats[j]);
      reset_dut(3);
      for (int j = k + 1; j < 256; j++) send_beat(beats[j]);
      if (k % 64 == 0) begin
        send_station(1, 0);
        send_station(2, 1);
      end else begin
        send_station(k % 8, 1);
      end
      drain(20000);
    end
    finish_scenario("compute reset at every beat");

    // reset while ready is held low by a full pool, then a start in the first cycle
    consumer_enable = 1'b0;
    for (int s = 0; s < 8; s++) send_station(s, 0);
    beats = station_beats(0, 0);
    chan_valid <= #1 1'b1;
    chan_data  <= #1 beats[0];
    repeat (50) @(posedge clk);
    if (chan_ready) begin
      errors++;
      $display("ERROR ready high with a start held and no macro free");
    end
    chan_valid <= #1 1'b0;
    consumer_enable = 1'b1;
    rst <= #1 1'b1;
    repeat (3) @(posedge clk);
    model_reset();
    model_completed = 0;
    released        = 0;
    model_errors    = 0;
    framing_pulses  = 0;
    beats = station_beats(3, 1);
    chan_valid <= #1 1'b1;
    chan_data  <= #1 beats[0];
    rst <= #1 1'b0;
    do @(posedge clk); while (!chan_ready);
    model_beat(beats[0]);
    beats_sent++;
    for (int k = 1; k < 256; k++) send_beat(beats[k]);
    finish_scenario("reset under back-pressure, start right after");

    // random streams with gaps and slow releases
    gap_percent       = 20;
    release_delay_max = 600;
    for (int n = 0; n < 300; n++) begin
      int kind;
      int slot;
      slot = $urandom_range(7);
      beats = station_beats(slot, $urandom_range(3) == 0);
      kind = $urandom_range(9);
      case (kind)
        0: beats[$urandom_range(255)][39:32] = 8'($urandom);
        1: beats[$urandom_range(255)][42:40] = 3'($urandom);
        2: beats[$urandom_range(255)][44]    = ~beats[0][44];
        3: beats[$urandom_range(255)][47:45] = 3'($urandom_range(1, 7));
        4: beats[$urandom_range(255)][43]    = 1'b1;
        5: beats = beats[0:$urandom_range(254)];
        default: ;
      endcase
      send_list(beats);
    end
    finish_scenario("random streams");

    // bank port: overwrite, read first, read data held, scan blocks enables
    gap_percent = 0;
    direct_bank = 1'b1;
    @(posedge clk);
    eng_ce    <= #1 1'b1;
    eng_we    <= #1 1'b1;
    eng_macro <= #1 3'd7;
    eng_addr  <= #1 8'd5;
    eng_wdata <= #1 64'h0123_4567_89AB_CDEF;
    @(posedge clk);
    eng_wdata <= #1 64'hFEDC_BA98_7654_3210;
    @(posedge clk);
    eng_we    <= #1 1'b0;
    // internal macro state is sampled on the falling edge to stay clear of
    // the rising-edge updates
    @(negedge clk);
    if (bank.g_macro[7].sram.macro.rd_out != 64'h0123_4567_89AB_CDEF) begin
      errors++;
      $display("ERROR write did not return the old word (%h)", bank.g_macro[7].sram.macro.rd_out);
    end
    @(posedge clk);
    eng_ce    <= #1 1'b0;
    @(negedge clk);
    if (bank.g_macro[7].sram.macro.rd_out != 64'hFEDC_BA98_7654_3210) begin
      errors++;
      $display("ERROR second write did not overwrite the first");
    end
    @(negedge clk);
    for (int i = 0; i < 10; i++) begin
      if (rd_word != 64'hFEDC_BA98_7654_3210 || bank.g_macro[7].sram.macro.rd_out != 64'hFEDC_BA98_7654_3210) begin
        errors++;
        $display("ERROR read data not held without a chip enable");
      end
      @(negedge clk);
    end
    @(posedge clk);
    scan_en   <= #1 1'b1;
    eng_ce    <= #1 1'b1;
    eng_we    <= #1 1'b1;
    eng_addr  <= #1 8'd5;
    eng_wdata <= #1 64'd0;
    @(posedge clk);
    eng_ce    <= #1 1'b0;
    scan_en   <= #1 1'b0;
    @(posedge clk);
    eng_ce    <= #1 1'b1;
    eng_we    <= #1 1'b0;
    @(posedge clk);
    eng_ce    <= #1 1'b0;
    repeat (3) @(posedge clk);
    if (rd_word != 64'hFEDC_BA98_7654_3210) begin
      errors++;
      $display("ERROR write under scan_en reached the macro (%h)", rd_word);
    end
    direct_bank = 1'b0;
    finish_scenario("bank port behaviour");

    $display("ingest_tb: %0d passed, %0d failed", checks_passed, checks_failed);
    $finish;
  end

  initial begin
    #2000000000;
    $display("ERROR ingest_tb timed out");
    $display("ingest_tb: %0d passed, %0d failed", checks_passed, checks_failed + 1);
    $finish;
  end

endmodule
