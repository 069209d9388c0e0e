// ----------------------------------------------------------------------------
// agadir_cpm.sv
// Carrier-phase measurement block, top level
// ----------------------------------------------------------------------------
module agadir_cpm #(
  parameter int LANES = 3
) (
  input  logic        clk,
  input  logic        ctrl_clk,
  input  logic        rst_n,
  input  logic        ctrl_rst_n,

  // channel estimates
  input  logic        chan_valid,
  output logic        chan_ready,
  input  logic [47:0] chan_data,

  // measurements
  output logic        meas_valid,
  input  logic        meas_ready,
  output logic [63:0] meas_data,

  // register port
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        reg_irq,

  // scan
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // chains are stitched after synthesis
  assign scan_out = 8'd0;

  // ==========================================================================
  // Resets
  // ==========================================================================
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
  // Ingest and memory bank
  // ==========================================================================
  logic        ing_ce;
  logic        ing_we;
  logic [2:0]  ing_macro;
  logic [7:0]  ing_addr;
  logic [63:0] ing_wdata;
  logic        q_valid;
  logic        q_ready;
  logic        q_marker;
  logic [2:0]  q_macro;
  logic [2:0]  q_slot;
  logic        release_valid;
  logic [2:0]  release_macro;
  logic        framing_error;

  logic        eng_ce;
  logic        eng_we;
  logic [2:0]  eng_macro;
  logic [7:0]  eng_addr;
  logic [63:0] eng_wdata;
  logic [63:0] rd_word;

  cpm_ingest ingest (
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

  // ==========================================================================
  // Engine
  // ==========================================================================
  logic        cfg_request;
  logic        cfg_done;
  logic [2:0]  cfg_ref_slot;
  logic [2:0]  cfg_max_paths;
  logic [31:0] cfg_threshold;
  logic [31:0] cfg_ratio;
  logic [31:0] cfg_q_phase;
  logic [31:0] cfg_q_rate;
  logic [31:0] cfg_r_meas;

  logic        res_valid;
  logic        res_ready;
  logic        res_marker;
  logic [2:0]  res_slot;
  logic [2:0]  res_npaths;
  logic [5:0]  res_delay;
  logic [15:0] res_phase;
  logic [2:0]  res_ref_slot;
  logic [31:0] res_q_phase;
  logic [31:0] res_q_rate;
  logic [31:0] res_r_meas;
  logic        engine_busy;

  cpm_engine #(
    .LANES (LANES)
  ) engine (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .q_valid       (q_valid),
    .q_ready       (q_ready),
    .q_marker      (q_marker),
    .q_macro       (q_macro),
    .q_slot        (q_slot),
    .release_valid (release_valid),
    .release_macro (release_macro),
    .eng_ce        (eng_ce),
    .eng_we        (eng_we),
    .eng_macro     (eng_macro),
    .eng_addr      (eng_addr),
    .eng_wdata     (eng_wdata),
    .rd_word       (rd_word),
    .cfg_request   (cfg_request),
    .cfg_done      (cfg_done),
    .cfg_ref_slot  (cfg_ref_slot),
    .cfg_max_paths (cfg_max_paths),
    .cfg_threshold (cfg_threshold),
    .cfg_ratio     (cfg_ratio),
    .cfg_q_phase   (cfg_q_phase),
    .cfg_q_rate    (cfg_q_rate),
    .cfg_r_meas    (cfg_r_meas),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .res_marker    (res_marker),
    .res_slot      (res_slot),
    .res_npaths    (res_npaths),
    .res_delay     (res_delay),
    .res_phase     (res_phase),
    .res_ref_slot  (res_ref_slot),
    .res_q_phase   (res_q_phase),
    .res_q_rate    (res_q_rate),
    .res_r_meas    (res_r_meas),
    .busy          (engine_busy)
  );

  // ==========================================================================
  // Kalman unit and output queue
  // ==========================================================================
  logic        out_valid;
  logic        out_ready;
  logic [63:0] out_word;
  logic        occasion_done;

  cpm_kalman kalman (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .res_marker    (res_marker),
    .res_slot      (res_slot),
    .res_npaths    (res_npaths),
    .res_delay     (res_delay),
    .res_phase     (res_phase),
    .res_ref_slot  (res_ref_slot),
    .res_q_phase   (res_q_phase),
    .res_q_rate    (res_q_rate),
    .res_r_meas    (res_r_meas),
    .out_valid     (out_valid),
    .out_ready     (out_ready),
    .out_word      (out_word),
    .occasion_done (occasion_done)
  );

  cpm_meas_fifo meas_fifo (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .in_valid   (out_valid),
    .in_ready   (out_ready),
    .in_word    (out_word),
    .meas_valid (meas_valid),
    .meas_ready (meas_ready),
    .meas_data  (meas_data)
  );

  // ==========================================================================
  // Registers and crossings
  // ==========================================================================
  logic [2:0]  live_ref_slot;
  logic [2:0]  live_max_paths;
  logic [31:0] live_threshold;
  logic [31:0] live_ratio;
  logic [31:0] live_q_phase;
  logic [31:0] live_q_rate;
  logic [31:0] live_r_meas;

  logic        rec_write;
  logic [2:0]  rec_slot;
  logic [63:0] rec_word;
  logic        stat_write;
  logic [15:0] stat_count;
  logic        stat_framing;
  logic        stat_reset;
  logic        stat_occasion;

  cpm_regs #(
    .LANES (LANES)
  ) regs (
    .ctrl_clk       (ctrl_clk),
    .ctrl_rst       (ctrl_rst),
    .scan_en        (scan_en),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .reg_irq        (reg_irq),
    .live_ref_slot  (live_ref_slot),
    .live_max_paths (live_max_paths),
    .live_threshold (live_threshold),
    .live_ratio     (live_ratio),
    .live_q_phase   (live_q_phase),
    .live_q_rate    (live_q_rate),
    .live_r_meas    (live_r_meas),
    .rec_write      (rec_write),
    .rec_slot       (rec_slot),
    .rec_word       (rec_word),
    .stat_write     (stat_write),
    .stat_count     (stat_count),
    .stat_framing   (stat_framing),
    .stat_reset     (stat_reset),
    .stat_occasion  (stat_occasion)
  );

  cpm_cdc_snapshot snapshot_crossing (
    .ctrl_clk       (ctrl_clk),
    .ctrl_rst       (ctrl_rst),
    .live_ref_slot  (live_ref_slot),
    .live_max_paths (live_max_paths),
    .live_threshold (live_threshold),
    .live_ratio     (live_ratio),
    .live_q_phase   (live_q_phase),
    .live_q_rate    (live_q_rate),
    .live_r_meas    (live_r_meas),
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

  // records are taken where a word enters the output queue
  cpm_cdc_records records_crossing (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .record_valid  (out_valid & out_ready),
    .record_word   (out_word),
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

endmodule
