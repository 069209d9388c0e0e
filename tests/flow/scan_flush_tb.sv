// ----------------------------------------------------------------------------
// scan_flush_tb.sv
// Scan shift flush testbench for the gate-level netlist
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module scan_flush_tb;

  localparam int  CHAINS     = 8;
  localparam int  MAX_CYCLES = 8192;
  localparam real PERIOD     = 10.0;

  // --------------------------------------------------------------------------
  // Device in shift mode
  // --------------------------------------------------------------------------

  logic        clk = 1'b0;
  logic        ctrl_clk = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;
  logic        chan_ready;
  logic        meas_valid;
  logic [63:0] meas_data;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        reg_irq;

  // Both resets stay released, so every clock gate opens on its test enable
  // alone and a gate that misses scan_en shows in the flush.
  agadir_cpm dut (
    .clk        (clk),
    .ctrl_clk   (ctrl_clk),
    .rst_n      (1'b1),
    .ctrl_rst_n (1'b1),
    .chan_valid (1'b0),
    .chan_ready (chan_ready),
    .chan_data  (48'd0),
    .meas_valid (meas_valid),
    .meas_ready (1'b0),
    .meas_data  (meas_data),
    .reg_req    (1'b0),
    .reg_write  (1'b0),
    .reg_addr   (12'd0),
    .reg_wdata  (32'd0),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .reg_irq    (reg_irq),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Chain 0 shifts on ctrl_clk and chains 1 to 7 on clk, both at 100 MHz.
  always #(PERIOD / 2) clk = ~clk;
  always #(PERIOD / 2) ctrl_clk = ~ctrl_clk;

  // --------------------------------------------------------------------------
  // Chain table
  // --------------------------------------------------------------------------

  integer length [0:CHAINS-1];
  integer inverted [0:CHAINS-1];
  integer longest;

  task automatic read_chains;
    string  path;
    integer file;
    integer chain;
    integer flops;
    integer polarity;
    if (!$value$plusargs("chains=%s", path)) $fatal(1, "no +chains=FILE");
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot open %s", path);
    for (chain = 0; chain < CHAINS; chain = chain + 1) length[chain] = -1;
    while ($fscanf(file, "%d %d %d\n", chain, flops, polarity) == 3) begin
      length[chain] = flops;
      inverted[chain] = polarity;
    end
    $fclose(file);
    longest = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1)
      if (length[chain] > longest) longest = length[chain];
  endtask

  // --------------------------------------------------------------------------
  // Flush
  // --------------------------------------------------------------------------

  logic [7:0] pattern  [0:MAX_CYCLES-1];
  logic [7:0] observed [0:MAX_CYCLES-1];

  integer cycles;
  integer cycle;
  integer chain;
  integer seed = 1;
  integer wrong;
  integer first;
  integer passed;
  logic   expected;

  initial begin
    read_chains();

    // Every chain sees a pattern longer than itself once its old content
    // has come out.
    cycles = 2 * longest + 64;
    if (cycles > MAX_CYCLES) $fatal(1, "chains of %0d flops exceed the pattern store", longest);

    // Inputs change just after the falling edge and scan_out is taken just
    // before the rising edge.
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      pattern[cycle] = $random(seed);
      #1 scan_in = pattern[cycle];
      #(PERIOD / 2 - 2) observed[cycle] = scan_out;
      #(PERIOD / 2 + 1);
    end

    // Check
    passed = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (length[chain] < 0) begin
        $display("FAIL  chain %0d  not traced in the netlist", chain);
        continue;
      end
      wrong = 0;
      first = -1;
      for (cycle = length[chain]; cycle < cycles; cycle = cycle + 1) begin
        expected = pattern[cycle - length[chain]][chain] ^ (inverted[chain] != 0);
        if (observed[cycle][chain] !== expected) begin
          if (first < 0) first = cycle;
          wrong = wrong + 1;
        end
      end
      if (wrong == 0) begin
        passed = passed + 1;
        $display("PASS  chain %0d  %5d flops  %0d bits shifted through", chain, length[chain],
                 cycles - length[chain]);
      end else begin
        $display("FAIL  chain %0d  %5d flops  %0d of %0d bits wrong, first at cycle %0d (expected %b, seen %b)",
                 chain, length[chain], wrong, cycles - length[chain], first,
                 pattern[first - length[chain]][chain] ^ (inverted[chain] != 0), observed[first][chain]);
      end
    end
    $display("flush: %0d of %0d chains pass, %0d shift cycles", passed, CHAINS, cycles);
    $finish;
  end

endmodule
