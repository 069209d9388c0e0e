// ----------------------------------------------------------------------------
// regs_tb.sv
// Register map and register port testbench
// ----------------------------------------------------------------------------
`timescale 1ps / 1ps

module regs_tb;

  logic        ctrl_clk = 1'b0;
  logic        ctrl_rst = 1'b1;
  logic        scan_en = 1'b0;

  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        reg_irq;

  logic [2:0]  live_ref_slot;
  logic [2:0]  live_max_paths;
  logic [31:0] live_threshold;
  logic [31:0] live_ratio;
  logic [31:0] live_q_phase;
  logic [31:0] live_q_rate;
  logic [31:0] live_r_meas;

  logic        rec_write = 1'b0;
  logic [2:0]  rec_slot = '0;
  logic [63:0] rec_word = '0;
  logic        stat_write = 1'b0;
  logic [15:0] stat_count = '0;
  logic        stat_framing = 1'b0;
  logic        stat_reset = 1'b0;
  logic        stat_occasion = 1'b0;

  always begin
    #2034 ctrl_clk = 1'b1;
    #2035 ctrl_clk = 1'b0;
  end

  cpm_regs #(
    .LANES (4)
  ) dut (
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

  int errors = 0;
  int checks_passed = 0;
  int checks_failed = 0;
  int group_errors_base = 0;

  // ==========================================================================
  // Port monitor
  // ==========================================================================
  // Every ack must answer an outstanding request, last exactly one cycle and
  // never show during reset. Read data is zero outside a read ack.
  int   outstanding = 0;
  int   acks_seen = 0;
  logic ack_last = 1'b0;
  logic reset_last = 1'b1;

  int monitor_edges = 0;

  always @(posedge ctrl_clk) begin
    monitor_edges++;
    if (reg_ack && monitor_edges > 1) begin
      acks_seen++;
      if (ack_last) begin
        errors++;
        $display("ERROR reg_ack high for two cycles");
      end
      if (!reg_req) begin
        errors++;
        $display("ERROR reg_ack without a request");
      end
      if (reset_last) begin
        errors++;
        $display("ERROR reg_ack in the cycle after reset");
      end
    end
    if (!reg_ack && reg_rdata != 32'd0 && monitor_edges > 1) begin
      errors++;
      $display("ERROR reg_rdata %h outside an ack", reg_rdata);
    end
    ack_last   = reg_ack;
    reset_last = ctrl_rst;
  end

  // ==========================================================================
  // Requester
  // ==========================================================================
  int last_latency;

  task automatic access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata, input int hold_after_ack = 0, input int gap = 1);
    int acks_before;
    acks_before = acks_seen;
    reg_req   <= #1 1'b1;
    reg_write <= #1 write;
    reg_addr  <= #1 addr;
    reg_wdata <= #1 wdata;
    last_latency = 0;
    do begin
      @(posedge ctrl_clk);
      last_latency++;
    end while (!reg_ack && last_latency < 100);
    rdata = reg_rdata;
    if (last_latency >= 100) begin
      errors++;
      $display("ERROR no ack for %s of %h", write ? "write" : "read", addr);
    end
    repeat (hold_after_ack) @(posedge ctrl_clk);
    reg_req   <= #1 1'b0;
    reg_write <= #1 1'($urandom);
    reg_addr  <= #1 12'($urandom);
    reg_wdata <= #1 $urandom;
    repeat (gap) @(posedge ctrl_clk);
    if (acks_seen - acks_before != 1) begin
      errors++;
      $display("ERROR %0d acks for one request to %h", acks_seen - acks_before, addr);
    end
  endtask

  task automatic write_register(input logic [11:0] addr, input logic [31:0] wdata);
    logic [31:0] unused;
    access(1'b1, addr, wdata, unused);
  endtask

  task automatic expect_register(input logic [11:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] value;
    access(1'b0, addr, 32'd0, value);
    if (value !== expected) begin
      errors++;
      $display("ERROR %s: read %h from %h, expected %h", what, value, addr, expected);
    end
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

  task automatic pulse_status(input logic [15:0] count, input logic occasion, input logic reset_seen,
                              input logic framing);
    stat_write    <= #1 1'b1;
    stat_count    <= #1 count;
    stat_occasion <= #1 occasion;
    stat_reset    <= #1 reset_seen;
    stat_framing  <= #1 framing;
    @(posedge ctrl_clk);
    stat_write    <= #1 1'b0;
    stat_count    <= #1 16'($urandom);
    stat_occasion <= #1 1'($urandom);
    stat_reset    <= #1 1'($urandom);
    stat_framing  <= #1 1'($urandom);
  endtask

  task automatic pulse_record(input logic [2:0] slot, input logic [63:0] word);
    rec_write <= #1 1'b1;
    rec_slot  <= #1 slot;
    rec_word  <= #1 word;
    @(posedge ctrl_clk);
    rec_write <= #1 1'b0;
    rec_slot  <= #1 3'($urandom);
    rec_word  <= #1 {$urandom, $urandom};
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================
  localparam logic [31:0] RESET_VALUES [12] = '{
    32'h4350_4D01, 32'h0000_0484, 32'h0000_0000, 32'h0000_0004, 32'h0000_0100, 32'h3E80_0000,
    32'h3727_C5AC, 32'h3586_37BD, 32'h3A83_126F, 32'h0000_0000, 32'h0000_0000, 32'h0000_0000
  };
  localparam logic [11:0] ADDRESSES [12] = '{
    12'h000, 12'h004, 12'h010, 12'h014, 12'h018, 12'h01C, 12'h020, 12'h024, 12'h028, 12'h030,
    12'h034, 12'h038
  };

  task automatic check_defaults(input string what);
    for (int i = 0; i < 12; i++)
      expect_register(ADDRESSES[i], RESET_VALUES[i], what);
    for (int s = 0; s < 8; s++) begin
      expect_register(12'h100 + 12'(8 * s), 32'd0, what);
      expect_register(12'h104 + 12'(8 * s), 32'd0, what);
    end
  endtask

  task automatic check_clamp(input logic [11:0] addr, input logic [31:0] wdata, input logic [31:0] expected);
    write_register(addr, wdata);
    expect_register(addr, expected, $sformatf("clamp of %h at %h", wdata, addr));
  endtask

  initial begin
    logic [31:0] value;
    int          acks_before;
    logic [11:0] noise_addresses [3];

    noise_addresses = '{12'h020, 12'h024, 12'h028};

    repeat (4) @(posedge ctrl_clk);
    ctrl_rst <= #1 1'b0;
    @(posedge ctrl_clk);

    // ----------------------------------------------------------------------
    // Reset values
    // ----------------------------------------------------------------------
    check_defaults("reset value");
    if (live_ref_slot != 3'd0 || live_max_paths != 3'd4 || live_threshold != 32'h100
        || live_ratio != 32'h3E80_0000 || live_q_phase != 32'h3727_C5AC
        || live_q_rate != 32'h3586_37BD || live_r_meas != 32'h3A83_126F) begin
      errors++;
      $display("ERROR live settings differ from the defaults");
    end
    finish_group("reset values");

    // ----------------------------------------------------------------------
    // Port latency and protocol
    // ----------------------------------------------------------------------
    access(1'b0, 12'h000, 32'd0, value);
    if (last_latency != 3) begin
      errors++;
      $display("ERROR ack latency %0d edges, expected 3", last_latency);
    end
    for (int hold = 0; hold < 6; hold++) begin
      access(1'b0, 12'h004, 32'd0, value, hold, 1);
      if (last_latency != 3) begin
        errors++;
        $display("ERROR ack latency %0d after a one-cycle gap", last_latency);
      end
    end
    for (int hold = 1; hold < 8; hold++)
      access(1'b1, 12'h018, 32'(hold), value, hold, 1);
    expect_register(12'h018, 32'd7, "late release write");
    finish_group("ack latency, late release, shortest gap");

    // ----------------------------------------------------------------------
    // Read-write registers and masks
    // ----------------------------------------------------------------------
    write_register(12'h010, 32'hFFFF_FFFD);
    expect_register(12'h010, 32'h0000_0005, "ref slot mask");
    write_register(12'h018, 32'hDEAD_BEEF);
    expect_register(12'h018, 32'hDEAD_BEEF, "threshold");
    write_register(12'h038, 32'hFFFF_FFFF);
    expect_register(12'h038, 32'h0000_0007, "irq enable mask");
    write_register(12'h038, 32'h0000_0000);
    if (live_ref_slot != 3'd5 || live_threshold != 32'hDEAD_BEEF) begin
      errors++;
      $display("ERROR live settings do not follow writes");
    end
    finish_group("read-write registers");

    // ----------------------------------------------------------------------
    // Clamps
    // ----------------------------------------------------------------------
    check_clamp(12'h014, 32'd0, 32'd1);
    check_clamp(12'h014, 32'd1, 32'd1);
    check_clamp(12'h014, 32'd2, 32'd2);
    check_clamp(12'h014, 32'd3, 32'd3);
    check_clamp(12'h014, 32'd4, 32'd4);
    check_clamp(12'h014, 32'd5, 32'd4);
    check_clamp(12'h014, 32'd7, 32'd4);
    check_clamp(12'h014, 32'h0000_0102, 32'd4);
    check_clamp(12'h014, 32'hFFFF_FFFF, 32'd4);
    check_clamp(12'h014, 32'd2, 32'd2);
    if (live_max_paths != 3'd2) begin
      errors++;
      $display("ERROR live max paths %0d, expected 2", live_max_paths);
    end

    check_clamp(12'h01C, 32'h3F00_0000, 32'h3F00_0000);
    check_clamp(12'h01C, 32'h3F80_0000, 32'h3F80_0000);
    check_clamp(12'h01C, 32'h3F80_0001, 32'h3F80_0000);
    check_clamp(12'h01C, 32'h4120_0000, 32'h3F80_0000);
    check_clamp(12'h01C, 32'h7F80_0000, 32'h3F80_0000);
    check_clamp(12'h01C, 32'h7FC0_0000, 32'h3F80_0000);
    check_clamp(12'h01C, 32'hFF80_0001, 32'h3F80_0000);
    check_clamp(12'h01C, 32'hC000_0000, 32'hC000_0000);
    check_clamp(12'h01C, 32'h0000_0000, 32'h0000_0000);

    foreach (noise_addresses[i]) begin
      check_clamp(noise_addresses[i], 32'h3F80_0000, 32'h3F80_0000);
      check_clamp(noise_addresses[i], 32'h0000_0000, 32'h0080_0000);
      check_clamp(noise_addresses[i], 32'h8000_0000, 32'h0080_0000);
      check_clamp(noise_addresses[i], 32'h007F_FFFF, 32'h0080_0000);
      check_clamp(noise_addresses[i], 32'h0000_0001, 32'h0080_0000);
      check_clamp(noise_addresses[i], 32'h0080_0000, 32'h0080_0000);
      check_clamp(noise_addresses[i], 32'h0080_0001, 32'h0080_0001);
      check_clamp(noise_addresses[i], 32'hBF80_0000, 32'h0080_0000);
      check_clamp(noise_addresses[i], 32'hFF80_0000, 32'h0080_0000);
      check_clamp(noise_addresses[i], 32'h7FC0_0000, 32'h0080_0000);
      check_clamp(noise_addresses[i], 32'h7F80_0001, 32'h0080_0000);
      check_clamp(noise_addresses[i], 32'h3F80_0001, 32'h3F80_0000);
      check_clamp(noise_addresses[i], 32'h4000_0000, 32'h3F80_0000);
      check_clamp(noise_addresses[i], 32'h7F7F_FFFF, 32'h3F80_0000);
      check_clamp(noise_addresses[i], 32'h3F7F_FFFF, 32'h3F7F_FFFF);
      check_clamp(noise_addresses[i], 32'h7F80_0000, 32'h3F80_0000);
    end
    if (live_q_phase != 32'h3F80_0000 || live_q_rate != 32'h3F80_0000 || live_r_meas != 32'h3F80_0000) begin
      errors++;
      $display("ERROR live noise settings do not follow writes");
    end
    finish_group("write clamps");

    // ----------------------------------------------------------------------
    // Read-only and unmapped addresses
    // ----------------------------------------------------------------------
    write_register(12'h000, 32'h1111_1111);
    write_register(12'h004, 32'h2222_2222);
    write_register(12'h030, 32'h3333_3333);
    write_register(12'h100, 32'h4444_4444);
    write_register(12'h104, 32'h5555_5555);
    expect_register(12'h000, 32'h4350_4D01, "ID after write");
    expect_register(12'h004, 32'h0000_0484, "capability after write");
    expect_register(12'h030, 32'h0000_0000, "status after write");
    expect_register(12'h100, 32'h0000_0000, "record after write");
    foreach (RESET_VALUES[i]) begin
      write_register(12'h008, 32'hFFFF_FFFF);
    end
    expect_register(12'h008, 32'd0, "unmapped 008");
    expect_register(12'h00C, 32'd0, "unmapped 00C");
    expect_register(12'h02C, 32'd0, "unmapped 02C");
    expect_register(12'h03C, 32'd0, "unmapped 03C");
    expect_register(12'h040, 32'd0, "unmapped 040");
    expect_register(12'h0FC, 32'd0, "unmapped 0FC");
    expect_register(12'h140, 32'd0, "unmapped 140");
    expect_register(12'h011, 32'd0, "unaligned 011");
    expect_register(12'h102, 32'd0, "unaligned 102");
    expect_register(12'h810, 32'd0, "aliased 810");
    expect_register(12'hFFC, 32'd0, "unmapped FFC");
    write_register(12'h811, 32'd6);
    expect_register(12'h010, 32'h0000_0005, "no alias write");
    finish_group("read-only and unmapped addresses");

    // ----------------------------------------------------------------------
    // Interrupt status, write one to clear
    // ----------------------------------------------------------------------
    pulse_status(16'h0003, 1'b1, 1'b0, 1'b1);
    repeat (2) @(posedge ctrl_clk);
    expect_register(12'h034, 32'h0000_0005, "irq status after events");
    expect_register(12'h030, 32'h0003_0001, "status after events");
    if (reg_irq) begin
      errors++;
      $display("ERROR reg_irq with every source disabled");
    end
    write_register(12'h038, 32'h0000_0004);
    @(posedge ctrl_clk);
    if (!reg_irq) begin
      errors++;
      $display("ERROR reg_irq low with the occasion event enabled");
    end
    write_register(12'h034, 32'h0000_0001);
    expect_register(12'h034, 32'h0000_0004, "irq status after clearing bit 0");
    expect_register(12'h030, 32'h0003_0000, "status after clearing bit 0");
    write_register(12'h034, 32'h0000_0004);
    @(posedge ctrl_clk);
    if (reg_irq) begin
      errors++;
      $display("ERROR reg_irq high after clear");
    end
    pulse_status(16'h0004, 1'b0, 1'b1, 1'b0);
    expect_register(12'h034, 32'h0000_0002, "compute reset event");
    expect_register(12'h030, 32'h0004_0002, "status shows compute reset");
    write_register(12'h034, 32'hFFFF_FFFF);
    expect_register(12'h034, 32'h0000_0000, "clear all");

    // an event in the write cycle of its own clear stays set
    reg_req   <= #1 1'b1;
    reg_write <= #1 1'b1;
    reg_addr  <= #1 12'h034;
    reg_wdata <= #1 32'h0000_0001;
    @(posedge ctrl_clk);
    stat_write    <= #1 1'b1;
    stat_framing  <= #1 1'b1;
    stat_reset    <= #1 1'b0;
    stat_occasion <= #1 1'b0;
    stat_count    <= #1 16'h0004;
    @(posedge ctrl_clk);
    stat_write <= #1 1'b0;
    @(posedge ctrl_clk);
    if (!reg_ack) begin
      errors++;
      $display("ERROR clear-versus-set write not acknowledged on time");
    end
    reg_req <= #1 1'b0;
    @(posedge ctrl_clk);
    expect_register(12'h034, 32'h0000_0001, "event wins over its clear");
    write_register(12'h034, 32'h0000_0001);
    expect_register(12'h034, 32'h0000_0000, "cleared after");
    write_register(12'h038, 32'h0000_0000);
    finish_group("interrupt status and write-one-to-clear");

    // ----------------------------------------------------------------------
    // Records, high word latched by the low read
    // ----------------------------------------------------------------------
    for (int s = 0; s < 8; s++)
      pulse_record(3'(s), {32'hA000_0000 | 32'(s), 32'hB000_0000 | 32'(s)});
    for (int s = 0; s < 8; s++) begin
      expect_register(12'h100 + 12'(8 * s), 32'hB000_0000 | 32'(s), "record low");
      expect_register(12'h104 + 12'(8 * s), 32'hA000_0000 | 32'(s), "record high");
    end
    expect_register(12'h118, 32'hB000_0003, "record 3 low");
    pulse_record(3'd3, 64'hC000_0003_D000_0003);
    expect_register(12'h11C, 32'hA000_0003, "high word held across an update");
    expect_register(12'h118, 32'hD000_0003, "record 3 new low");
    expect_register(12'h11C, 32'hC000_0003, "record 3 new high");
    expect_register(12'h104, 32'hA000_0000, "other slot high kept");

    // update landing in the same edge as the low read
    reg_req   <= #1 1'b1;
    reg_write <= #1 1'b0;
    reg_addr  <= #1 12'h128;
    @(posedge ctrl_clk);
    rec_write <= #1 1'b1;
    rec_slot  <= #1 3'd5;
    rec_word  <= #1 64'hE000_0005_F000_0005;
    @(posedge ctrl_clk);
    rec_write <= #1 1'b0;
    @(posedge ctrl_clk);
    if (!reg_ack || reg_rdata != 32'hB000_0005) begin
      errors++;
      $display("ERROR low read beside an update returned %h", reg_rdata);
    end
    reg_req <= #1 1'b0;
    @(posedge ctrl_clk);
    expect_register(12'h12C, 32'hA000_0005, "high word matches the low word read");
    expect_register(12'h128, 32'hF000_0005, "record 5 updated low");
    expect_register(12'h12C, 32'hE000_0005, "record 5 updated high");
    finish_group("records and high-word latch");

    // ----------------------------------------------------------------------
    // Control reset in each cycle of an access
    // ----------------------------------------------------------------------
    for (int offset = 0; offset < 5; offset++) begin
      write_register(12'h018, 32'h0000_1234);
      acks_before = acks_seen;
      reg_req   <= #1 1'b1;
      reg_write <= #1 1'b1;
      reg_addr  <= #1 12'h018;
      reg_wdata <= #1 32'h0000_9999;
      fork
        begin
          repeat (offset) @(posedge ctrl_clk);
          ctrl_rst <= #1 1'b1;
          repeat (3) @(posedge ctrl_clk);
          ctrl_rst <= #1 1'b0;
        end
        begin
          last_latency = 0;
          do begin
            @(posedge ctrl_clk);
            last_latency++;
          end while (!reg_ack && last_latency < 50);
          reg_req <= #1 1'b0;
        end
      join
      repeat (4) @(posedge ctrl_clk);
      if (acks_seen - acks_before != 1) begin
        errors++;
        $display("ERROR %0d acks for a request with reset at offset %0d", acks_seen - acks_before, offset);
      end
      if (offset < 2 && last_latency != offset + 6) begin
        errors++;
        $display("ERROR request held through reset (offset %0d) acked after %0d edges", offset, last_latency);
      end
      expect_register(12'h018, offset < 2 ? 32'h0000_9999 : 32'h0000_0100,
                      $sformatf("threshold after reset at offset %0d", offset));
    end
    finish_group("request held through a control reset");

    // ----------------------------------------------------------------------
    // Defaults after a control reset, access in the first cycle after it
    // ----------------------------------------------------------------------
    write_register(12'h010, 32'd3);
    write_register(12'h038, 32'd7);
    pulse_status(16'h0010, 1'b1, 1'b1, 1'b1);
    pulse_record(3'd2, 64'h1234_5678_9ABC_DEF0);
    @(posedge ctrl_clk);
    ctrl_rst <= #1 1'b1;
    reg_req   <= #1 1'b1;
    reg_write <= #1 1'b0;
    reg_addr  <= #1 12'h034;
    repeat (8) @(posedge ctrl_clk);
    if (reg_irq) begin
      errors++;
      $display("ERROR reg_irq during reset");
    end
    ctrl_rst <= #1 1'b0;
    acks_before = acks_seen;
    last_latency = 0;
    do begin
      @(posedge ctrl_clk);
      last_latency++;
    end while (!reg_ack && last_latency < 50);
    if (last_latency != 3 || reg_rdata != 32'd0) begin
      errors++;
      $display("ERROR first access after reset: latency %0d data %h", last_latency, reg_rdata);
    end
    reg_req <= #1 1'b0;
    @(posedge ctrl_clk);
    check_defaults("value after control reset");
    finish_group("control reset defaults and first access");

    $display("regs_tb: %0d passed, %0d failed", checks_passed, checks_failed);
    $finish;
  end

  initial begin
    #100000000;
    $display("ERROR regs_tb timed out");
    $display("regs_tb: %0d passed, %0d failed", checks_passed, checks_failed + 1);
    $finish;
  end

endmodule
