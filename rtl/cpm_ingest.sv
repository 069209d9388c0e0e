// ----------------------------------------------------------------------------
// cpm_ingest.sv
// Channel stream framing checks and macro fill
// ----------------------------------------------------------------------------
module cpm_ingest (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // channel stream
  input  logic        chan_valid,
  output logic        chan_ready,
  input  logic [47:0] chan_data,

  // macro write port
  output logic        ing_ce,
  output logic        ing_we,
  output logic [2:0]  ing_macro,
  output logic [7:0]  ing_addr,
  output logic [63:0] ing_wdata,

  // fill-order queue head
  output logic        q_valid,
  input  logic        q_ready,
  output logic        q_marker,
  output logic [2:0]  q_macro,
  output logic [2:0]  q_slot,

  // macro release from the engine
  input  logic        release_valid,
  input  logic [2:0]  release_macro,

  output logic        framing_error
);

  typedef enum logic [1:0] {
    DISCARDING     = 2'd0,
    AWAITING_START = 2'd1,
    IN_STATION     = 2'd2
  } mode_t;

  // ==========================================================================
  // Unit clock gate
  // ==========================================================================
  logic unit_clk;
  logic unit_enable;
  logic beat_valid_q;
  logic marker_pending_q;
  logic queue_pop;

  assign unit_enable = rst | chan_valid | beat_valid_q | release_valid | queue_pop
                     | marker_pending_q | ing_ce | framing_error | ~chan_ready;

  cpm_clock_gate unit_gate (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // ==========================================================================
  // Beat register
  // ==========================================================================
  logic [47:0] beat_q;
  logic        chan_fire;
  logic        stall;

  assign chan_fire = chan_valid & chan_ready;

  always_ff @(posedge unit_clk) begin
    if (rst)
      beat_valid_q <= 1'b0;
    else
      beat_valid_q <= chan_fire | stall;
  end

  always_ff @(posedge unit_clk) begin
    if (chan_fire)
      beat_q <= chan_data;
  end

  logic [7:0] beat_index;
  logic [2:0] beat_slot;
  logic       beat_last_subcarrier;
  logic       beat_last_station;
  logic [2:0] beat_reserved;

  assign beat_index           = beat_q[39:32];
  assign beat_slot            = beat_q[42:40];
  assign beat_last_subcarrier = beat_q[43];
  assign beat_last_station    = beat_q[44];
  assign beat_reserved        = beat_q[47:45];

  // ==========================================================================
  // Framing checks
  // ==========================================================================
  mode_t      mode_q;
  mode_t      mode_next;
  logic [2:0] station_slot_q;
  logic       station_last_q;
  logic [7:0] expected_index_q;
  logic [2:0] filling_macro_q;
  logic [7:0] accepted_slots_q;
  logic       occasion_open_q;

  logic       any_free;
  logic       any_free_next;
  logic [2:0] free_macro;

  logic       awaiting;
  logic       clean_start;
  logic       consume;
  logic       start;
  logic       bad_start;
  logic       stray_beat;
  logic       write_beat;
  logic       complete;
  logic       violation;
  logic       marker_request;
  logic       repeated_slot;
  logic       in_order;

  assign awaiting    = (mode_q != IN_STATION);
  assign clean_start = (beat_index == 8'd0) && (beat_reserved == 3'd0) && !beat_last_subcarrier;
  assign stall       = beat_valid_q && awaiting && clean_start && !any_free;
  assign consume     = beat_valid_q && !stall;

  assign in_order = (beat_index == expected_index_q)
                 && (beat_slot == station_slot_q)
                 && (beat_last_station == station_last_q)
                 && (beat_reserved == 3'd0)
                 && (beat_last_subcarrier == (expected_index_q == 8'd255));

  always_comb begin
    start          = 1'b0;
    bad_start      = 1'b0;
    stray_beat     = 1'b0;
    write_beat     = 1'b0;
    complete       = 1'b0;
    violation      = 1'b0;
    marker_request = 1'b0;
    mode_next      = mode_q;

    if (consume) begin
      if (awaiting) begin
        if (beat_index == 8'd0) begin
          if (clean_start) begin
            start      = 1'b1;
            write_beat = 1'b1;
            mode_next  = IN_STATION;
          end else begin
            bad_start      = 1'b1;
            marker_request = beat_last_station;
            mode_next      = DISCARDING;
          end
        end else if (mode_q == AWAITING_START) begin
          stray_beat = 1'b1;
          mode_next  = DISCARDING;
        end
      end else if (in_order) begin
        write_beat = 1'b1;
        if (expected_index_q == 8'd255) begin
          complete       = 1'b1;
          marker_request = station_last_q;
          mode_next      = AWAITING_START;
        end
      end else begin
        violation      = 1'b1;
        marker_request = station_last_q | beat_last_station;
        mode_next      = DISCARDING;
      end
    end
  end

  assign repeated_slot = start && accepted_slots_q[beat_slot];

  // ==========================================================================
  // Station state
  // ==========================================================================
  always_ff @(posedge unit_clk) begin
    if (rst) begin
      mode_q           <= DISCARDING;
      expected_index_q <= 8'd0;
    end else begin
      mode_q <= mode_next;
      if (write_beat)
        expected_index_q <= beat_index + 8'd1;
    end
  end

  // A beat taken at the port one edge before a compute reset acts is checked
  // at the edge the reset acts. The error flag has no reset, so that beat's
  // event still reaches the records crossing, which keeps it over the reset.
  always_ff @(posedge unit_clk)
    framing_error <= bad_start | stray_beat | violation;

  always_ff @(posedge unit_clk) begin
    if (start) begin
      station_slot_q  <= beat_slot;
      station_last_q  <= beat_last_station;
      filling_macro_q <= free_macro;
    end
  end

  // ==========================================================================
  // Occasion bookkeeping
  // ==========================================================================
  // A marker is queued only for an occasion that has a queued station. The
  // engine skips empty occasions anyway, and the rule keeps the queue and the
  // one pending marker within seventeen entries, which sixteen slots hold
  // whenever a station can complete.
  logic       open_after_push;
  logic       close_occasion;
  logic       queue_full;
  logic       marker_push;
  logic       queue_push;
  logic [6:0] queue_entry;

  assign open_after_push = occasion_open_q | complete;
  assign close_occasion  = (marker_request | repeated_slot) & open_after_push;
  assign marker_push     = marker_pending_q & ~complete & ~queue_full;
  assign queue_push      = complete | marker_push;
  assign queue_entry     = complete ? {1'b0, filling_macro_q, station_slot_q} : 7'b100_0000;

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      accepted_slots_q <= 8'd0;
      occasion_open_q  <= 1'b0;
      marker_pending_q <= 1'b0;
    end else begin
      if (close_occasion)
        accepted_slots_q <= 8'd0;
      else if (complete)
        accepted_slots_q <= accepted_slots_q | (8'd1 << station_slot_q);
      occasion_open_q  <= open_after_push & ~close_occasion;
      marker_pending_q <= close_occasion | (marker_pending_q & ~marker_push);
    end
  end

  // ==========================================================================
  // Macro writes
  // ==========================================================================
  always_ff @(posedge unit_clk) begin
    if (rst)
      ing_ce <= 1'b0;
    else
      ing_ce <= write_beat;
  end

  always_ff @(posedge unit_clk) begin
    if (write_beat) begin
      ing_macro <= start ? free_macro : filling_macro_q;
      ing_addr  <= beat_index;
      ing_wdata <= {beat_q[31:0], beat_q[31:0]};
    end
  end

  assign ing_we = ing_ce;

  // ==========================================================================
  // Pool and fill-order queue
  // ==========================================================================
  logic [6:0] head_entry;

  assign queue_pop = q_valid & q_ready;

  cpm_ingest_pool pool (
    .clk           (unit_clk),
    .rst           (rst),
    .allocate      (start),
    .complete      (complete),
    .drop          (violation),
    .filling_macro (filling_macro_q),
    .any_free      (any_free),
    .free_macro    (free_macro),
    .any_free_next (any_free_next),
    .take          (queue_pop & ~q_marker),
    .take_macro    (q_macro),
    .release_valid (release_valid),
    .release_macro (release_macro)
  );

  cpm_ingest_queue #(
    .DEPTH (16),
    .WIDTH (7)
  ) queue (
    .clk        (unit_clk),
    .rst        (rst),
    .push       (queue_push),
    .push_entry (queue_entry),
    .pop        (queue_pop),
    .head_valid (q_valid),
    .head_entry (head_entry),
    .full       (queue_full)
  );

  assign q_marker = head_entry[6];
  assign q_macro  = head_entry[5:3];
  assign q_slot   = head_entry[2:0];

  // ==========================================================================
  // Ready prediction
  // ==========================================================================
  // chan_ready is a flop, so it is dropped one edge ahead whenever the beat
  // held next cycle would start a station and no macro will be free.
  logic held_valid_next;
  logic held_clean_start_next;
  logic ready_next;

  assign held_valid_next       = chan_fire | stall;
  assign held_clean_start_next = chan_fire ? ((chan_data[39:32] == 8'd0) && (chan_data[47:45] == 3'd0) && !chan_data[43])
                                           : clean_start;
  assign ready_next = !(held_valid_next && held_clean_start_next
                        && (mode_next != IN_STATION) && !any_free_next);

  always_ff @(posedge unit_clk) begin
    if (rst)
      chan_ready <= 1'b0;
    else
      chan_ready <= ready_next;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================
  always_ff @(posedge unit_clk) begin
    if (!rst) begin
      assert (!(chan_fire && stall)) else $error("beat accepted while the held beat stalls");
      assert (!(complete && marker_pending_q)) else $error("station queued behind an unqueued marker");
    end
  end

endmodule
