// ----------------------------------------------------------------------------
// power_up_tb.sv
// Four-state power-up check of agadir_cpm
// ----------------------------------------------------------------------------
`timescale 1ns / 1fs

module power_up_tb;

  // The half periods are rounded to the femtosecond in opposite directions,
  // so both periods are exact. The first edges are offset to keep the clocks
  // out of phase with each other and with the reset release.
  localparam realtime CLK_HIGH     = 0.508626;
  localparam realtime CLK_LOW      = 0.508627;
  localparam realtime CLK_START    = 0.3;
  localparam realtime CTRL_HIGH    = 2.034505;
  localparam realtime CTRL_LOW     = 2.034506;
  localparam realtime CTRL_START   = 1.234567;
  localparam realtime RESET_LENGTH = 32.552088;
  localparam realtime READ_START   = 1000.0;
  localparam realtime RUN_LENGTH   = 2000.0;

  localparam logic [31:0] ID_VALUE  = 32'h4350_4D01;
  localparam int          ACK_LIMIT = 16;

  // ==========================================================================
  // Clocks, resets and idle inputs
  // ==========================================================================
  logic clk        = 1'b0;
  logic ctrl_clk   = 1'b0;
  logic rst_n      = 1'b0;
  logic ctrl_rst_n = 1'b0;

  initial begin
    #(CLK_START);
    forever begin
      clk = 1'b1;
      #(CLK_HIGH);
      clk = 1'b0;
      #(CLK_LOW);
    end
  end

  initial begin
    #(CTRL_START);
    forever begin
      ctrl_clk = 1'b1;
      #(CTRL_HIGH);
      ctrl_clk = 1'b0;
      #(CTRL_LOW);
    end
  end

  // both resets for exactly 8 ctrl_clk periods
  initial begin
    #(RESET_LENGTH);
    rst_n      = 1'b1;
    ctrl_rst_n = 1'b1;
  end

  logic        chan_valid = 1'b0;
  logic [47:0] chan_data  = '0;
  logic        meas_ready = 1'b1;
  logic        reg_req    = 1'b0;
  logic        reg_write  = 1'b0;
  logic [11:0] reg_addr   = '0;
  logic [31:0] reg_wdata  = '0;
  logic        scan_en    = 1'b0;
  logic [7:0]  scan_in    = '0;

  logic        chan_ready;
  logic        meas_valid;
  logic [63:0] meas_data;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        reg_irq;
  logic [7:0]  scan_out;

  // ==========================================================================
  // Design
  // ==========================================================================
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
  // Known outputs after reset
  // ==========================================================================
  task automatic fail(input string message);
    $display("POWER-UP FAIL: %s at %t", message, $realtime);
    $finish(0);
  endtask

  // Each domain is checked from the third edge of its clock after its reset
  // input rises, the edge at which the synchronizer releases it.
  logic compute_armed = 1'b0;
  logic control_armed = 1'b0;

  initial begin
    @(posedge rst_n);
    repeat (3) @(posedge clk);
    compute_armed = 1'b1;
  end

  initial begin
    @(posedge ctrl_rst_n);
    repeat (3) @(posedge ctrl_clk);
    control_armed = 1'b1;
  end

  // Outputs are sampled at falling edges, where every flop output is settled.
  always @(negedge clk) begin
    if (compute_armed) begin
      if ($isunknown(chan_ready))
        fail("chan_ready unknown");
      if ($isunknown(meas_valid))
        fail("meas_valid unknown");
      if (meas_valid && $isunknown(meas_data))
        fail("meas_data unknown");
      if ($isunknown(scan_out))
        fail("scan_out unknown");
    end
  end

  always @(negedge ctrl_clk) begin
    if (control_armed) begin
      if ($isunknown(reg_ack))
        fail("reg_ack unknown");
      if ($isunknown(reg_irq))
        fail("reg_irq unknown");
      if (reg_ack && $isunknown(reg_rdata))
        fail("reg_rdata unknown");
      if ($isunknown(scan_out))
        fail("scan_out unknown");
    end
  end

  // ==========================================================================
  // ID read
  // ==========================================================================
  logic read_done = 1'b0;

  initial begin
    $timeformat(-9, 3, " ns", 0);

    wait (compute_armed && control_armed);
    #(READ_START - $realtime);
    @(negedge ctrl_clk);
    reg_write = 1'b0;
    reg_addr  = 12'h000;
    reg_req   = 1'b1;

    for (int cycle = 0; cycle <= ACK_LIMIT; cycle++) begin
      @(posedge ctrl_clk);
      if (reg_ack === 1'b1)
        break;
      if (cycle == ACK_LIMIT)
        fail("reg_ack missing");
    end

    if ($isunknown(reg_rdata))
      fail("reg_rdata unknown");
    if (reg_rdata !== ID_VALUE)
      fail($sformatf("ID read 0x%08h instead of 0x%08h", reg_rdata, ID_VALUE));

    @(negedge ctrl_clk);
    reg_req   = 1'b0;
    read_done = 1'b1;
  end

  // ==========================================================================
  // End of run
  // ==========================================================================
  initial begin
    #(RUN_LENGTH);
    if (!compute_armed || !control_armed || !read_done)
      fail("run incomplete");
    $display("POWER-UP PASS");
    $finish(0);
  end

endmodule
