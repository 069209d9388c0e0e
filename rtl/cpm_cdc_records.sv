// ----------------------------------------------------------------------------
// cpm_cdc_records.sv
// Measurement records and status from compute to control domain
// ----------------------------------------------------------------------------
module cpm_cdc_records (
  // compute domain
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        record_valid,
  input  logic [63:0] record_word,
  input  logic        framing_error,
  input  logic        occasion_done,

  // control domain
  input  logic        ctrl_clk,
  input  logic        ctrl_rst,
  output logic        rec_write,
  output logic [2:0]  rec_slot,
  output logic [63:0] rec_word,
  output logic        stat_write,
  output logic [15:0] stat_count,
  output logic        stat_framing,
  output logic        stat_reset,
  output logic        stat_occasion
);

  localparam int SLOTS = 8;

  localparam logic KIND_RECORD = 1'b0;
  localparam logic KIND_STATUS = 1'b1;

  logic        message_request_q;
  logic        message_request_sync;
  logic        message_acknowledge_q;
  logic        message_acknowledge_sync;
  logic        refresh_request_q;
  logic        refresh_request_sync;
  logic        refresh_acknowledge_q;
  logic        refresh_acknowledge_sync;

  logic        holding_kind_q;
  logic [2:0]  holding_slot_q;
  logic [63:0] holding_payload_q;

  // ==========================================================================
  // Compute side: last word of every slot
  // ==========================================================================
  logic                   store_clk;
  logic [SLOTS-1:0][63:0] store_q;
  logic [2:0]             record_slot;
  logic [SLOTS-1:0]       record_onehot;

  assign record_slot   = record_word[56:54];
  assign record_onehot = record_valid ? (SLOTS'(1) << record_slot) : '0;

  cpm_clock_gate store_gate (
    .clk         (clk),
    .enable      (rst | record_valid),
    .test_enable (scan_en),
    .gated_clk   (store_clk)
  );

  // A word taken as the reset acts is dropped with the output queue.
  always_ff @(posedge store_clk) begin
    if (record_valid && !rst)
      store_q[record_slot] <= record_word;
  end

  // ==========================================================================
  // Compute side: message selection
  // ==========================================================================
  logic [SLOTS-1:0] valid_q;
  logic [SLOTS-1:0] dirty_q;
  logic [15:0]      count_q;
  logic             framing_pending_q;
  logic             reset_pending_q;
  logic             occasion_pending_q;
  logic             status_dirty_q;

  logic             refresh_event;
  logic             sender_idle;
  logic             send_record;
  logic             send_status;
  logic [2:0]       send_slot;
  logic [SLOTS-1:0] sent_onehot;

  cpm_sync message_acknowledge_synchronizer (
    .clk      (clk),
    .async_in (message_acknowledge_q),
    .sync_out (message_acknowledge_sync)
  );

  cpm_sync refresh_request_synchronizer (
    .clk      (clk),
    .async_in (refresh_request_q),
    .sync_out (refresh_request_sync)
  );

  always_comb begin
    send_slot = 3'd0;
    for (int s = SLOTS - 1; s >= 0; s--)
      if (dirty_q[s])
        send_slot = 3'(s);
  end

  // Both resets together, as at power-up, clear the crossing. A compute reset
  // alone keeps the records and events not yet sent, and lets a message in
  // flight finish its handshake, so that nothing that arose before the reset
  // is lost and the holding register stays still while the control side may
  // capture it. The control reset is registered in its own domain and then
  // synchronized.
  logic control_reset_q;
  logic control_reset_sync;
  logic clear;

  always_ff @(posedge ctrl_clk)
    control_reset_q <= ctrl_rst;

  cpm_sync control_reset_synchronizer (
    .clk      (clk),
    .async_in (control_reset_q),
    .sync_out (control_reset_sync)
  );

  assign clear = rst && control_reset_sync;

  assign refresh_event = refresh_request_sync && !refresh_acknowledge_q;
  assign sender_idle   = !rst && !message_request_q && !message_acknowledge_sync;
  assign send_record   = sender_idle && (dirty_q != '0);
  assign send_status   = sender_idle && (dirty_q == '0) && status_dirty_q;
  assign sent_onehot   = send_record ? (SLOTS'(1) << send_slot) : '0;

  // Records go out ahead of status, so the occasion event reaches the
  // control side after the words of that occasion.
  always_ff @(posedge clk) begin
    if (clear) begin
      valid_q               <= '0;
      dirty_q               <= '0;
      count_q               <= 16'd0;
      framing_pending_q     <= 1'b0;
      reset_pending_q       <= 1'b1;
      occasion_pending_q    <= 1'b0;
      status_dirty_q        <= 1'b1;
      message_request_q     <= 1'b0;
      refresh_acknowledge_q <= 1'b0;
    end else if (rst) begin
      // The count restarts at zero, except for an occasion whose event has
      // not been sent. Events raised in the cycle the reset acts belong to
      // words and beats taken before it, so they are kept.
      valid_q               <= '0;
      count_q               <= {15'd0, occasion_pending_q | occasion_done};
      framing_pending_q     <= framing_pending_q | framing_error;
      reset_pending_q       <= 1'b1;
      occasion_pending_q    <= occasion_pending_q | occasion_done;
      status_dirty_q        <= 1'b1;
      if (message_acknowledge_sync)
        message_request_q <= 1'b0;
      refresh_acknowledge_q <= 1'b0;
    end else begin
      valid_q <= valid_q | record_onehot;
      dirty_q <= (dirty_q & ~sent_onehot) | record_onehot
               | (refresh_event ? (valid_q | record_onehot) : '0);

      if (occasion_done)
        count_q <= count_q + 16'd1;

      framing_pending_q  <= (framing_pending_q  & ~send_status) | framing_error;
      reset_pending_q    <= reset_pending_q & ~send_status;
      occasion_pending_q <= (occasion_pending_q & ~send_status) | occasion_done;
      status_dirty_q     <= (status_dirty_q & ~send_status) | framing_error
                          | occasion_done | refresh_event;

      if (send_record || send_status)
        message_request_q <= 1'b1;
      else if (message_acknowledge_sync)
        message_request_q <= 1'b0;

      refresh_acknowledge_q <= refresh_request_sync;
    end
  end

  // The holding register has no reset and loads only when the sender is idle
  // and out of reset: from the rise of the request until the acknowledge has
  // fallen again it holds still, whatever reset acts.
  always_ff @(posedge clk) begin
    if (send_record) begin
      holding_kind_q    <= KIND_RECORD;
      holding_slot_q    <= send_slot;
      holding_payload_q <= store_q[send_slot];
    end else if (send_status) begin
      holding_kind_q    <= KIND_STATUS;
      holding_slot_q    <= 3'd0;
      holding_payload_q <= {32'd0, count_q, 13'd0,
                            occasion_pending_q, reset_pending_q, framing_pending_q};
    end
  end

  // ==========================================================================
  // Control side
  // ==========================================================================
  logic deliver;
  logic refresh_pending_q;

  cpm_sync message_request_synchronizer (
    .clk      (ctrl_clk),
    .async_in (message_request_q),
    .sync_out (message_request_sync)
  );

  cpm_sync refresh_acknowledge_synchronizer (
    .clk      (ctrl_clk),
    .async_in (refresh_acknowledge_q),
    .sync_out (refresh_acknowledge_sync)
  );

  assign deliver = !ctrl_rst && message_request_sync && !message_acknowledge_q;

  // The acknowledge has no reset: it stays high through a control reset until
  // the request falls, so that the sender never loads the holding register
  // while this side still holds the level of its request. At power-up the
  // cleared sender's request takes it low.
  always_ff @(posedge ctrl_clk) begin
    if (deliver)
      message_acknowledge_q <= 1'b1;
    else if (!message_request_sync)
      message_acknowledge_q <= 1'b0;
  end

  // After a control reset the mirrors hold defaults, so one refresh asks the
  // compute side to send every record and the status again.
  always_ff @(posedge ctrl_clk) begin
    if (ctrl_rst) begin
      refresh_pending_q <= 1'b1;
      refresh_request_q <= 1'b0;
    end else if (refresh_pending_q && !refresh_request_q && !refresh_acknowledge_sync) begin
      refresh_pending_q <= 1'b0;
      refresh_request_q <= 1'b1;
    end else if (refresh_request_q && refresh_acknowledge_sync) begin
      refresh_request_q <= 1'b0;
    end
  end

  // deliver qualifies every payload bit taken into the mirrors
  assign rec_write     = deliver && (holding_kind_q == KIND_RECORD);
  assign rec_slot      = holding_slot_q;
  assign rec_word      = holding_payload_q;
  assign stat_write    = deliver && (holding_kind_q == KIND_STATUS);
  assign stat_count    = holding_payload_q[31:16];
  assign stat_occasion = holding_payload_q[2];
  assign stat_reset    = holding_payload_q[1];
  assign stat_framing  = holding_payload_q[0];

endmodule
