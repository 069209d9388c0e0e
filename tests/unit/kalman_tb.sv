// ----------------------------------------------------------------------------
// kalman_tb.sv
// Stream testbench of the Kalman unit
// ----------------------------------------------------------------------------

module kalman_tb;

    logic        clk = 1'b0;
    logic        rst = 1'b1;
    logic        res_valid = 1'b0;
    logic        res_ready;
    logic        res_marker = 1'b0;
    logic [2:0]  res_slot = '0;
    logic [2:0]  res_npaths = '0;
    logic [5:0]  res_delay = '0;
    logic [15:0] res_phase = '0;
    logic [2:0]  res_ref_slot = '0;
    logic [31:0] res_q_phase = '0;
    logic [31:0] res_q_rate = '0;
    logic [31:0] res_r_meas = '0;
    logic        out_valid;
    logic        out_ready = 1'b0;
    logic [63:0] out_word;
    logic        occasion_done;

    cpm_kalman dut (
        .clk          (clk),
        .rst          (rst),
        .scan_en      (1'b0),
        .res_valid    (res_valid),
        .res_ready    (res_ready),
        .res_marker   (res_marker),
        .res_slot     (res_slot),
        .res_npaths   (res_npaths),
        .res_delay    (res_delay),
        .res_phase    (res_phase),
        .res_ref_slot (res_ref_slot),
        .res_q_phase  (res_q_phase),
        .res_q_rate   (res_q_rate),
        .res_r_meas   (res_r_meas),
        .out_valid    (out_valid),
        .out_ready    (out_ready),
        .out_word     (out_word),
        .occasion_done(occasion_done)
    );

    always #5 clk = ~clk;

    // ------------------------------------------------------------------------
    // Vectors
    // ------------------------------------------------------------------------

    // Items: {reset, marker, slot, npaths, delay, phase, ref, q_phase, q_rate, r_meas}
    logic [128:0] items[$];
    logic [95:0]  expected[$];
    int           expected_count[$];
    int           occasions = 0;
    int           resets = 0;
    int           stall_percent = 30;
    int           gap_percent = 30;

    initial begin
        string       path;
        string       tag;
        int          file;
        int          count;
        logic [2:0]  slot;
        logic [2:0]  npaths;
        logic [5:0]  delay;
        logic [15:0] phase;
        logic [2:0]  ref_slot;
        logic [31:0] q_phase;
        logic [31:0] q_rate;
        logic [31:0] r_meas;
        logic [63:0] word;

        if (!$value$plusargs("vectors=%s", path)) begin
            $fatal(1, "no +vectors=FILE given");
        end
        void'($value$plusargs("stall=%d", stall_percent));
        void'($value$plusargs("gap=%d", gap_percent));
        file = $fopen(path, "r");
        if (file == 0) begin
            $fatal(1, "cannot open %s", path);
        end
        count = 0;
        while ($fscanf(file, "%s", tag) == 1) begin
            if (tag == "R") begin
                void'($fscanf(file, "%h %h %h %h", slot, npaths, delay, phase));
                items.push_back({2'b00, slot, npaths, delay, phase, 99'd0});
            end else if (tag == "M") begin
                void'($fscanf(file, "%h %h %h %h", ref_slot, q_phase, q_rate, r_meas));
                items.push_back({2'b01, 3'd0, 3'd0, 6'd0, 16'd0, ref_slot, q_phase, q_rate, r_meas});
                if (occasions != 0) expected_count.push_back(count);
                occasions++;
                count = 0;
            end else if (tag == "X") begin
                items.push_back({2'b10, 127'd0});
                resets++;
            end else begin
                void'($fscanf(file, "%h", word));
                expected.push_back({32'(occasions - 1), word});
                count++;
            end
        end
        expected_count.push_back(count);
        $fclose(file);
    end

    // ------------------------------------------------------------------------
    // Result producer, with gaps and resets
    // ------------------------------------------------------------------------

    // Both sides drive and sample on the falling edge, because the unit runs on
    // its gated clock and a rising-edge driver would race with it.
    int sent_markers = 0;
    int reset_occasion = 0;
    bit reset_seen = 0;

    initial begin
        logic [128:0] item;
        repeat (4) @(negedge clk);
        rst = 1'b0;
        @(negedge clk);
        while (items.size() != 0) begin
            item = items.pop_front();
            if (item[128]) begin
                // Compute reset at any point of the work still in flight
                repeat ($urandom % 1500) @(negedge clk);
                rst            = 1'b1;
                reset_occasion = sent_markers;
                reset_seen     = 1'b1;
                repeat (1 + $urandom % 40) @(negedge clk);
                if (res_ready || out_valid) begin
                    $display("ERROR res_ready or out_valid high in reset");
                end
                rst = 1'b0;
                continue;
            end
            while (($urandom % 100) < gap_percent) begin
                @(negedge clk);
            end
            res_valid    = 1'b1;
            res_marker   = item[127];
            res_slot     = item[126:124];
            res_npaths   = item[123:121];
            res_delay    = item[120:115];
            res_phase    = item[114:99];
            res_ref_slot = item[98:96];
            res_q_phase  = item[95:64];
            res_q_rate   = item[63:32];
            res_r_meas   = item[31:0];
            while (!res_ready) begin
                @(negedge clk);
            end
            @(negedge clk);
            if (item[127]) sent_markers++;
            res_valid    = 1'b0;
            res_slot     = 3'($urandom);
            res_phase    = 16'($urandom);
            res_q_phase  = $urandom;
        end
    end

    // ------------------------------------------------------------------------
    // Word checker, with back-pressure
    // ------------------------------------------------------------------------

    int checked = 0;
    int errors = 0;
    int done_pulses = 0;
    int done_occasion = 0;
    int words_in_occasion = 0;
    int cycles = 0;
    int busy_cycles = 0;
    int max_busy = 0;
    int ready_waits = 0;

    task automatic fail(input string message);
        errors++;
        if (errors <= 20) begin
            $display("ERROR %s", message);
        end
    endtask

    always @(negedge clk) begin
        if (rst) begin
            // Occasions sent before the reset are lost, whatever part of them came out
            if (reset_seen) begin
                while (expected.size() != 0) begin
                    logic [95:0] head;
                    head = expected[0];
                    if (int'(head[95:64]) >= reset_occasion) break;
                    void'(expected.pop_front());
                end
                done_occasion     = reset_occasion;
                words_in_occasion = 0;
                busy_cycles       = 0;
            end
        end else begin
            cycles++;
            if (res_valid && !res_ready) begin
                ready_waits++;
            end
            if (dut.state != 0) begin
                busy_cycles++;
            end else begin
                if (busy_cycles > max_busy) max_busy = busy_cycles;
                busy_cycles = 0;
            end
            if (occasion_done) begin
                done_pulses++;
                if (done_occasion >= occasions) begin
                    fail("occasion_done after the last occasion");
                end else if (words_in_occasion != expected_count[done_occasion]) begin
                    fail($sformatf("occasion %0d done after %0d words, expected %0d", done_occasion,
                                   words_in_occasion, expected_count[done_occasion]));
                end
                done_occasion++;
                words_in_occasion = 0;
            end
            out_ready = ($urandom % 100) >= stall_percent;
            if (out_valid && out_ready) begin
                logic [95:0] want;
                words_in_occasion++;
                if (expected.size() == 0) begin
                    fail($sformatf("unexpected word %016h", out_word));
                end else begin
                    want = expected.pop_front();
                    checked++;
                    if (out_word !== want[63:0]) begin
                        fail($sformatf("occasion %0d word %0d is %016h, expected %016h", want[95:64], checked,
                                       out_word, want[63:0]));
                    end
                end
            end
        end
    end

    initial begin
        longint limit;
        wait (!rst);
        limit = 4000 * (longint'(occasions) + 1);
        while ((done_occasion < occasions || items.size() != 0) && cycles < limit) begin
            @(negedge clk);
        end
        repeat (20) @(negedge clk);
        if (expected.size() != 0) begin
            fail($sformatf("%0d words missing", expected.size()));
        end
        if (done_occasion != occasions) begin
            fail($sformatf("%0d occasions finished of %0d", done_occasion, occasions));
        end
        $display("FIGURE kalman_busy_cycles %0d", max_busy);
        $display("FIGURE kalman_ready_waits %0d", ready_waits);
        $display("kalman_tb: %0d occasions, %0d resets, %0d words checked, %0d errors", occasions, resets,
                 checked, errors);
        if (errors != 0 || checked == 0) begin
            $fatal(1, "kalman_tb FAILED");
        end
        $display("kalman_tb PASSED");
        $finish;
    end

endmodule
