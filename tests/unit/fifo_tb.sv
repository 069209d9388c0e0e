// ----------------------------------------------------------------------------
// fifo_tb.sv
// Measurement queue testbench
// ----------------------------------------------------------------------------
`timescale 1ps / 1ps

module fifo_tb;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        scan_en = 1'b0;
  logic        in_valid = 1'b0;
  logic        in_ready;
  logic [63:0] in_word = '0;
  logic        meas_valid;
  logic        meas_ready = 1'b0;
  logic [63:0] meas_data;

  always begin
    #508 clk = 1'b1;
    #509 clk = 1'b0;
  end

  cpm_meas_fifo dut (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .in_valid   (in_valid),
    .in_ready   (in_ready),
    .in_word    (in_word),
    .meas_valid (meas_valid),
    .meas_ready (meas_ready),
    .meas_data  (meas_data)
  );

  int          errors = 0;
  int          checks_passed = 0;
  int          checks_failed = 0;
  int          group_errors_base = 0;
  logic [63:0] expected[$];
  int          pushed = 0;
  int          popped = 0;
  int          in_percent = 50;
  int          out_percent = 50;
  bit          traffic = 1'b0;

  // ==========================================================================
  // Producer, consumer and scoreboard
  // ==========================================================================
  logic rst_last = 1'b0;

  always @(posedge clk) begin
    if (!rst) begin
      if (!in_ready && expected.size() < 8) begin
        errors++;
        $display("ERROR in_ready low with %0d words held", expected.size());
      end
      if (in_valid && in_ready) begin
        expected.push_back(in_word);
        pushed++;
      end
      if (meas_valid && meas_ready) begin
        popped++;
        if (expected.size() == 0) begin
          errors++;
          $display("ERROR word %h with nothing queued", meas_data);
        end else if (meas_data !== expected.pop_front()) begin
          errors++;
          $display("ERROR word %h out of order", meas_data);
        end
      end
      if (expected.size() > 8) begin
        errors++;
        $display("ERROR %0d words held", expected.size());
      end
    end else if (meas_valid && rst_last) begin
      errors++;
      $display("ERROR meas_valid during reset");
    end

    if (traffic) begin
      if (!in_valid || in_ready) begin
        in_valid <= #1 ($urandom_range(99) < in_percent);
        in_word  <= #1 {$urandom, $urandom};
      end
      meas_ready <= #1 ($urandom_range(99) < out_percent);
    end
    rst_last = rst;
  end

  task automatic finish_group(input string name);
    if (errors == group_errors_base) begin
      checks_passed++;
      $display("PASS %s (%0d words through)", name, popped);
    end else begin
      checks_failed++;
      $display("FAIL %s", name);
    end
    group_errors_base = errors;
    pushed = 0;
    popped = 0;
  endtask

  task automatic quiesce();
    traffic = 1'b0;
    @(posedge clk);
    in_valid   <= #1 1'b0;
    meas_ready <= #1 1'b1;
    repeat (20) @(posedge clk);
    meas_ready <= #1 1'b0;
    @(posedge clk);
  endtask

  initial begin
    repeat (3) @(posedge clk);
    rst <= #1 1'b0;
    @(posedge clk);

    // capacity of eight with the output stalled
    in_valid <= #1 1'b1;
    in_word  <= #1 64'd0;
    for (int i = 0; i < 20; i++) begin
      @(posedge clk);
      if (in_ready)
        in_word <= #1 64'(pushed + 1);
    end
    in_valid <= #1 1'b0;
    if (expected.size() != 8 || pushed != 8) begin
      errors++;
      $display("ERROR %0d words accepted with the output stalled", pushed);
    end
    quiesce();
    if (expected.size() != 0) begin
      errors++;
      $display("ERROR %0d words left", expected.size());
    end
    finish_group("capacity and order");

    // random traffic at several rates
    foreach (in_percent_list[i]) begin
      in_percent  = in_percent_list[i];
      out_percent = out_percent_list[i];
      traffic = 1'b1;
      repeat (4000) @(posedge clk);
      quiesce();
    end
    if (expected.size() != 0) begin
      errors++;
      $display("ERROR %0d words left after random traffic", expected.size());
    end
    finish_group("random traffic");

    // reset with the queue full empties it
    traffic = 1'b1;
    in_percent  = 100;
    out_percent = 0;
    repeat (30) @(posedge clk);
    traffic = 1'b0;
    @(posedge clk);
    rst <= #1 1'b1;
    in_valid <= #1 1'b0;
    repeat (2) @(posedge clk);
    expected.delete();
    rst <= #1 1'b0;
    @(posedge clk);
    if (meas_valid || !in_ready) begin
      errors++;
      $display("ERROR queue not empty after reset");
    end
    in_percent  = 50;
    out_percent = 50;
    traffic = 1'b1;
    repeat (2000) @(posedge clk);
    quiesce();
    finish_group("reset with the queue full");

    $display("fifo_tb: %0d passed, %0d failed", checks_passed, checks_failed);
    $finish;
  end

  initial begin
    #100000000;
    $display("ERROR fifo_tb timed out");
    $display("fifo_tb: %0d passed, %0d failed", checks_passed, checks_failed + 1);
    $finish;
  end

  int in_percent_list  [4] = '{50, 100, 100, 20};
  int out_percent_list [4] = '{50, 100, 10, 90};

endmodule
