// ----------------------------------------------------------------------------
// cpm_cdc_snapshot.sv
// Settings snapshot from control to compute domain
// ----------------------------------------------------------------------------
module cpm_cdc_snapshot (
  // control domain
  input  logic        ctrl_clk,
  input  logic        ctrl_rst,
  input  logic [2:0]  live_ref_slot,
  input  logic [2:0]  live_max_paths,
  input  logic [31:0] live_threshold,
  input  logic [31:0] live_ratio,
  input  logic [31:0] live_q_phase,
  input  logic [31:0] live_q_rate,
  input  logic [31:0] live_r_meas,

  // compute domain
  input  logic        clk,
  input  logic        rst,
  input  logic        cfg_request,
  output logic        cfg_done,
  output logic [2:0]  cfg_ref_slot,
  output logic [2:0]  cfg_max_paths,
  output logic [31:0] cfg_threshold,
  output logic [31:0] cfg_ratio,
  output logic [31:0] cfg_q_phase,
  output logic [31:0] cfg_q_rate,
  output logic [31:0] cfg_r_meas
);

  localparam int PAYLOAD = 3 + 3 + 5 * 32;

  logic request_q;
  logic request_sync;
  logic acknowledge_q;
  logic acknowledge_sync;

  // ==========================================================================
  // Control side
  // ==========================================================================
  // The snapshot register loads only as the acknowledge rises and carries no
  // reset, so it holds still for the whole time the compute side may sample.
  logic [PAYLOAD-1:0] snapshot_q;
  logic               snapshot_load;

  cpm_sync request_synchronizer (
    .clk      (ctrl_clk),
    .async_in (request_q),
    .sync_out (request_sync)
  );

  assign snapshot_load = !ctrl_rst && request_sync && !acknowledge_q;

  always_ff @(posedge ctrl_clk) begin
    if (ctrl_rst)
      acknowledge_q <= 1'b0;
    else if (snapshot_load)
      acknowledge_q <= 1'b1;
    else if (!request_sync)
      acknowledge_q <= 1'b0;
  end

  always_ff @(posedge ctrl_clk) begin
    if (snapshot_load)
      snapshot_q <= {live_ref_slot, live_max_paths, live_threshold, live_ratio,
                     live_q_phase, live_q_rate, live_r_meas};
  end

  // ==========================================================================
  // Compute side
  // ==========================================================================
  logic               wanted_q;
  logic               capture;
  logic [PAYLOAD-1:0] holding_q;

  cpm_sync acknowledge_synchronizer (
    .clk      (clk),
    .async_in (acknowledge_q),
    .sync_out (acknowledge_sync)
  );

  assign capture = request_q && acknowledge_sync;

  // A new request waits for the previous acknowledge to fall, which also
  // covers an acknowledge left high by a compute reset.
  logic raise;

  assign raise = wanted_q && !request_q && !acknowledge_sync;

  always_ff @(posedge clk) begin
    if (rst) begin
      wanted_q  <= 1'b0;
      request_q <= 1'b0;
      cfg_done  <= 1'b0;
    end else begin
      cfg_done <= capture;
      if (capture)
        request_q <= 1'b0;
      else if (raise)
        request_q <= 1'b1;
      if (cfg_request)
        wanted_q <= 1'b1;
      else if (raise)
        wanted_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (capture)
      holding_q <= snapshot_q;
  end

  assign {cfg_ref_slot, cfg_max_paths, cfg_threshold, cfg_ratio,
          cfg_q_phase, cfg_q_rate, cfg_r_meas} = holding_q;

endmodule
