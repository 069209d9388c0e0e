// ----------------------------------------------------------------------------
// cpm_regs.sv
// Register map, interrupt and register port
// ----------------------------------------------------------------------------
module cpm_regs #(
  parameter int LANES = 4
) (
  input  logic        ctrl_clk,
  input  logic        ctrl_rst,
  input  logic        scan_en,

  // register port
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        reg_irq,

  // live settings towards the snapshot
  output logic [2:0]  live_ref_slot,
  output logic [2:0]  live_max_paths,
  output logic [31:0] live_threshold,
  output logic [31:0] live_ratio,
  output logic [31:0] live_q_phase,
  output logic [31:0] live_q_rate,
  output logic [31:0] live_r_meas,

  // mirror updates from the compute domain
  input  logic        rec_write,
  input  logic [2:0]  rec_slot,
  input  logic [63:0] rec_word,
  input  logic        stat_write,
  input  logic [15:0] stat_count,
  input  logic        stat_framing,
  input  logic        stat_reset,
  input  logic        stat_occasion
);

  // ==========================================================================
  // Address map
  // ==========================================================================
  localparam logic [11:0] ADDR_ID               = 12'h000;
  localparam logic [11:0] ADDR_CAPABILITY       = 12'h004;
  localparam logic [11:0] ADDR_REF_SLOT         = 12'h010;
  localparam logic [11:0] ADDR_MAX_PATHS        = 12'h014;
  localparam logic [11:0] ADDR_DETECT_THRESHOLD = 12'h018;
  localparam logic [11:0] ADDR_FIRST_PATH_RATIO = 12'h01C;
  localparam logic [11:0] ADDR_Q_PHASE          = 12'h020;
  localparam logic [11:0] ADDR_Q_RATE           = 12'h024;
  localparam logic [11:0] ADDR_R_MEAS           = 12'h028;
  localparam logic [11:0] ADDR_STATUS           = 12'h030;
  localparam logic [11:0] ADDR_IRQ_STATUS       = 12'h034;
  localparam logic [11:0] ADDR_IRQ_ENABLE       = 12'h038;

  localparam logic [31:0] ID_VALUE         = 32'h4350_4D01;
  localparam logic [31:0] CAPABILITY_VALUE = {21'd0, 3'd4, 4'd8, 4'(LANES)};

  localparam logic [31:0] RESET_THRESHOLD  = 32'h0000_0100;
  localparam logic [31:0] RESET_RATIO      = 32'h3E80_0000;
  localparam logic [31:0] RESET_Q_PHASE    = 32'h3727_C5AC;
  localparam logic [31:0] RESET_Q_RATE     = 32'h3586_37BD;
  localparam logic [31:0] RESET_R_MEAS     = 32'h3A83_126F;
  localparam logic [31:0] FP_ONE           = 32'h3F80_0000;
  localparam logic [31:0] FP_MIN_NORMAL    = 32'h0080_0000;

  // ==========================================================================
  // Register port
  // ==========================================================================
  // The port re-arms only after it samples reg_req low, so a requester that
  // releases late never starts a second access.
  logic        armed_q;
  logic        access_valid_q;
  logic        access_write_q;
  logic [11:0] access_addr_q;
  logic [31:0] access_wdata_q;
  logic        take;

  assign take = armed_q && reg_req;

  always_ff @(posedge ctrl_clk) begin
    if (ctrl_rst) begin
      armed_q        <= 1'b1;
      access_valid_q <= 1'b0;
    end else begin
      access_valid_q <= take;
      if (take)
        armed_q <= 1'b0;
      else if (!reg_req)
        armed_q <= 1'b1;
    end
  end

  always_ff @(posedge ctrl_clk) begin
    if (take) begin
      access_write_q <= reg_write;
      access_addr_q  <= reg_addr;
      access_wdata_q <= reg_wdata;
    end
  end

  // ==========================================================================
  // Address decode
  // ==========================================================================
  logic       record_hit;
  logic [2:0] record_index;
  logic       record_high;
  logic       write_access;
  logic       read_access;

  assign record_hit   = (access_addr_q[11:6] == 6'b000100) && (access_addr_q[1:0] == 2'b00);
  assign record_index = access_addr_q[5:3];
  assign record_high  = access_addr_q[2];
  assign write_access = access_valid_q && access_write_q;
  assign read_access  = access_valid_q && !access_write_q;

  // ==========================================================================
  // Write clamps
  // ==========================================================================
  logic        wdata_nan;
  logic [2:0]  max_paths_clamped;
  logic [31:0] ratio_clamped;
  logic [31:0] noise_clamped;

  assign wdata_nan = (access_wdata_q[30:23] == 8'hFF) && (access_wdata_q[22:0] != 23'd0);

  always_comb begin
    if (access_wdata_q == 32'd0)
      max_paths_clamped = 3'd1;
    else if (access_wdata_q > 32'd4)
      max_paths_clamped = 3'd4;
    else
      max_paths_clamped = access_wdata_q[2:0];
  end

  // NaN and anything above 1.0, +inf included, store 1.0
  assign ratio_clamped = (wdata_nan || (!access_wdata_q[31] && access_wdata_q[30:0] > FP_ONE[30:0]))
                       ? FP_ONE : access_wdata_q;

  // NaN, zeros, subnormals and negative values store the smallest normal, and
  // anything above 1.0, +inf included, stores 1.0
  always_comb begin
    if (wdata_nan || access_wdata_q[31] || access_wdata_q[30:23] == 8'd0)
      noise_clamped = FP_MIN_NORMAL;
    else if (access_wdata_q[30:0] > FP_ONE[30:0])
      noise_clamped = FP_ONE;
    else
      noise_clamped = access_wdata_q;
  end

  // ==========================================================================
  // Registers and mirrors
  // ==========================================================================
  logic regs_clk;

  cpm_clock_gate regs_gate (
    .clk         (ctrl_clk),
    .enable      (ctrl_rst | access_valid_q | rec_write | stat_write),
    .test_enable (scan_en),
    .gated_clk   (regs_clk)
  );

  logic [2:0]       ref_slot_q;
  logic [1:0]       max_paths_code_q;
  logic [31:0]      threshold_q;
  logic [31:0]      ratio_q;
  logic [31:0]      q_phase_q;
  logic [31:0]      q_rate_q;
  logic [31:0]      r_meas_q;
  logic [2:0]       irq_status_q;
  logic [2:0]       irq_enable_q;
  logic [15:0]      count_q;
  logic [7:0][63:0] record_q;
  logic [7:0][31:0] record_high_q;
  logic [2:0]       irq_clear;
  logic [2:0]       irq_set;

  logic [63:0]      record_selected;

  assign record_selected = record_q[record_index];
  assign irq_clear = (write_access && access_addr_q == ADDR_IRQ_STATUS) ? access_wdata_q[2:0] : 3'd0;
  assign irq_set   = stat_write ? {stat_occasion, stat_reset, stat_framing} : 3'd0;

  always_ff @(posedge regs_clk) begin
    if (ctrl_rst) begin
      ref_slot_q       <= 3'd0;
      max_paths_code_q <= 2'd3;
      threshold_q      <= RESET_THRESHOLD;
      ratio_q          <= RESET_RATIO;
      q_phase_q        <= RESET_Q_PHASE;
      q_rate_q         <= RESET_Q_RATE;
      r_meas_q         <= RESET_R_MEAS;
      irq_status_q     <= 3'd0;
      irq_enable_q     <= 3'd0;
      count_q          <= 16'd0;
      record_q         <= '0;
      record_high_q    <= '0;
    end else begin
      if (write_access) begin
        case (access_addr_q)
          ADDR_REF_SLOT:         ref_slot_q       <= access_wdata_q[2:0];
          ADDR_MAX_PATHS:        max_paths_code_q <= 2'(max_paths_clamped - 3'd1);
          ADDR_DETECT_THRESHOLD: threshold_q      <= access_wdata_q;
          ADDR_FIRST_PATH_RATIO: ratio_q          <= ratio_clamped;
          ADDR_Q_PHASE:          q_phase_q        <= noise_clamped;
          ADDR_Q_RATE:           q_rate_q         <= noise_clamped;
          ADDR_R_MEAS:           r_meas_q         <= noise_clamped;
          ADDR_IRQ_ENABLE:       irq_enable_q     <= access_wdata_q[2:0];
          default: ;
        endcase
      end

      // an event in the same cycle as its clear stays set
      irq_status_q <= (irq_status_q & ~irq_clear) | irq_set;

      if (stat_write)
        count_q <= stat_count;

      if (rec_write)
        record_q[rec_slot] <= rec_word;

      // reading a low word freezes the high word of the same record
      if (read_access && record_hit && !record_high)
        record_high_q[record_index] <= record_selected[63:32];
    end
  end

  // ==========================================================================
  // Read data, acknowledge and interrupt
  // ==========================================================================
  logic [31:0] read_value;

  always_comb begin
    read_value = 32'd0;
    if (record_hit) begin
      read_value = record_high ? record_high_q[record_index] : record_selected[31:0];
    end else begin
      case (access_addr_q)
        ADDR_ID:               read_value = ID_VALUE;
        ADDR_CAPABILITY:       read_value = CAPABILITY_VALUE;
        ADDR_REF_SLOT:         read_value = {29'd0, ref_slot_q};
        ADDR_MAX_PATHS:        read_value = {29'd0, live_max_paths};
        ADDR_DETECT_THRESHOLD: read_value = threshold_q;
        ADDR_FIRST_PATH_RATIO: read_value = ratio_q;
        ADDR_Q_PHASE:          read_value = q_phase_q;
        ADDR_Q_RATE:           read_value = q_rate_q;
        ADDR_R_MEAS:           read_value = r_meas_q;
        ADDR_STATUS:           read_value = {count_q, 14'd0, irq_status_q[1:0]};
        ADDR_IRQ_STATUS:       read_value = {29'd0, irq_status_q};
        ADDR_IRQ_ENABLE:       read_value = {29'd0, irq_enable_q};
        default:               read_value = 32'd0;
      endcase
    end
  end

  always_ff @(posedge ctrl_clk) begin
    if (ctrl_rst) begin
      reg_ack   <= 1'b0;
      reg_rdata <= 32'd0;
      reg_irq   <= 1'b0;
    end else begin
      reg_ack   <= access_valid_q;
      reg_rdata <= read_access ? read_value : 32'd0;
      reg_irq   <= |(irq_status_q & irq_enable_q);
    end
  end

  // ==========================================================================
  // Live settings
  // ==========================================================================
  assign live_ref_slot  = ref_slot_q;
  assign live_max_paths = {1'b0, max_paths_code_q} + 3'd1;
  assign live_threshold = threshold_q;
  assign live_ratio     = ratio_q;
  assign live_q_phase   = q_phase_q;
  assign live_q_rate    = q_rate_q;
  assign live_r_meas    = r_meas_q;

endmodule
