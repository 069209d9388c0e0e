// ----------------------------------------------------------------------------
// gate_tb.sv
// Clock gates of the lanes and the update unit
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module gate_tb #(
    parameter int LANES = 3
);

    // ------------------------------------------------------------------------
    // Clock, reset and options
    // ------------------------------------------------------------------------

    // A lane's gated clock runs on for the five cycles from its last beat to
    // the accumulator, counted from the rising edge that takes read_valid.
    localparam int TAIL = 5;

    logic clk = 1'b0;
    logic rst = 1'b1;
    logic scan_en = 1'b0;
    longint cycle = 0;

    always #0.5 clk = ~clk;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    int seed = 1;
    int errors = 0;
    int checks_passed = 0;
    int checks_failed = 0;
    int group_errors_base = 0;

    task automatic fail(input string message);
        errors++;
        if (errors < 40) begin
            $display("ERROR cycle %0d: %s", cycle, message);
        end
    endtask

    // Gate rule failures are counted by unit and rule, and the first few of
    // each are printed, so that one rule cannot hide another.
    localparam int RULE_RESET = 0;
    localparam int RULE_TEST  = 1;
    localparam int RULE_IDLE  = 2;

    int rule_failures [8][3];

    function automatic string rule_name(input int rule);
        case (rule)
            RULE_RESET: return "reset";
            RULE_TEST:  return "test enable";
            default:    return "idle";
        endcase
    endfunction

    task automatic fail_rule(input int unit, input int rule, input string message);
        errors++;
        rule_failures[unit][rule]++;
        if (rule_failures[unit][rule] <= 3) begin
            $display("ERROR cycle %0d: %s", cycle, message);
        end
    endtask

    // ------------------------------------------------------------------------
    // Lane bank
    // ------------------------------------------------------------------------

    logic        read_valid = 1'b0;
    logic        read_first = 1'b0;
    logic        read_last = 1'b0;
    logic        read_final = 1'b0;
    logic [6:0]  read_base = '0;
    logic [63:0] rd_word = '0;
    logic        update_valid;
    logic        update_first;
    logic        update_last;
    logic [31:0] update_data;
    logic        result_valid;
    logic        result_final;
    logic [6:0]  result_base;
    logic [LANES-1:0][39:0] result_i;
    logic [LANES-1:0][39:0] result_q;

    cpm_lane_bank #(.LANES(LANES)) bank (
        .clk          (clk),
        .rst          (rst),
        .scan_en      (scan_en),
        .read_valid   (read_valid),
        .read_first   (read_first),
        .read_last    (read_last),
        .read_final   (read_final),
        .read_base    (read_base),
        .rd_word      (rd_word),
        .update_valid (update_valid),
        .update_first (update_first),
        .update_last  (update_last),
        .update_data  (update_data),
        .result_valid (result_valid),
        .result_final (result_final),
        .result_base  (result_base),
        .result_i     (result_i),
        .result_q     (result_q)
    );

    // ------------------------------------------------------------------------
    // Update unit
    // ------------------------------------------------------------------------

    logic             start = 1'b0;
    logic [2:0]       path_count = 3'd4;
    logic [3:0][5:0]  path_delay = '0;
    logic [3:0][15:0] gain_i = '0;
    logic [3:0][15:0] gain_q = '0;
    logic             port_read;
    logic             port_write;
    logic [7:0]       port_addr;
    logic [63:0]      port_wdata;
    logic             done;

    cpm_update update (
        .clk        (clk),
        .rst        (rst),
        .scan_en    (scan_en),
        .start      (start),
        .path_count (path_count),
        .path_delay (path_delay),
        .gain_i     (gain_i),
        .gain_q     (gain_q),
        .port_read  (port_read),
        .port_write (port_write),
        .port_addr  (port_addr),
        .port_wdata (port_wdata),
        .rd_word    (rd_word),
        .beat_valid (update_valid),
        .beat_first (update_first),
        .beat_last  (update_last),
        .beat_data  (update_data),
        .done       (done)
    );

    // ------------------------------------------------------------------------
    // Gated clock edges
    // ------------------------------------------------------------------------

    // Unit index LANES is the update unit. Edges are counted at the ICG
    // output and judged on the falling edge of clk that follows.
    localparam int UNITS = LANES + 1;

    int gate_edges [UNITS];
    int edges_seen [UNITS];

    for (genvar lane = 0; lane < LANES; lane++) begin : lane_probe
        always @(posedge bank.lanes[lane].lane_unit.gated_clk) begin
            gate_edges[lane]++;
        end
    end

    always @(posedge update.gated_clk) begin
        gate_edges[LANES]++;
    end

    // Work offered to each unit, as cycles since its last beat or pass.
    // Outputs of the units are taken at the falling edge, so that the count
    // at a rising edge never races the flops that change there.
    int  since_work [UNITS];
    bit  update_running = 1'b0;
    bit  update_beat = 1'b0;
    int  since_reset = 0;
    bit  scan_sampled = 1'b0;
    int  unit_edges_in_pass [UNITS];

    function automatic string unit_name(input int unit);
        return unit == LANES ? "update unit" : $sformatf("lane %0d", unit);
    endfunction

    initial begin
        for (int unit = 0; unit < UNITS; unit++) begin
            gate_edges[unit] = 0;
            edges_seen[unit] = 0;
            since_work[unit] = 1000;
            unit_edges_in_pass[unit] = 0;
        end
    end

    always @(negedge clk) begin
        update_beat = update_valid;
    end

    // The lanes take a beat one cycle after read_valid, through the
    // broadcast register; a lane whose delay is past 63 gets none.
    always @(posedge clk) begin
        for (int lane = 0; lane < LANES; lane++) begin
            if (since_work[lane] < 1000) since_work[lane]++;
            if ((read_valid && int'(read_base) + lane <= 63) || update_beat) begin
                since_work[lane] = 0;
            end
        end
        if (since_work[LANES] < 1000) since_work[LANES]++;
        if (update_running) since_work[LANES] = 0;
        since_reset = rst ? 0 : (since_reset < 1000 ? since_reset + 1 : since_reset);
        scan_sampled = scan_en;
    end

    // Rules for every unit and cycle, from the values at the rising edge:
    //  reset     the gate passes every edge while the reset is high
    //  test      the gate passes every edge while scan_en is high
    //  idle      with both low, no edge later than TAIL cycles after work
    always @(negedge clk) begin
        bit edge_now;
        for (int unit = 0; unit < UNITS; unit++) begin
            edge_now = gate_edges[unit] != edges_seen[unit];
            edges_seen[unit] = gate_edges[unit];
            if (edge_now) unit_edges_in_pass[unit]++;
            if (cycle < 2) continue;
            if (since_reset == 0 && !edge_now) begin
                fail_rule(unit, RULE_RESET, $sformatf("%s: no gated clock edge during reset", unit_name(unit)));
            end
            if (scan_sampled && !edge_now) begin
                fail_rule(unit, RULE_TEST, $sformatf("%s: no gated clock edge with scan_en high", unit_name(unit)));
            end
            if (since_reset > 2 && !scan_sampled && edge_now && since_work[unit] > TAIL) begin
                fail_rule(unit, RULE_IDLE, since_work[unit] >= 1000
                    ? $sformatf("%s: gated clock edge 1000 or more cycles after its last work", unit_name(unit))
                    : $sformatf("%s: gated clock edge %0d cycles after its last work", unit_name(unit),
                                since_work[unit]));
            end
        end
    end

    // ------------------------------------------------------------------------
    // Stimulus
    // ------------------------------------------------------------------------

    task automatic idle(input int cycles);
        repeat (cycles) @(negedge clk);
    endtask

    // One sweep of read passes, back to back or with gaps
    task automatic sweep(input int max_gap);
        int passes;
        passes = (64 + LANES - 1) / LANES;
        for (int pass = 0; pass < passes; pass++) begin
            for (int beat = 0; beat < 256; beat++) begin
                @(negedge clk);
                read_valid = 1'b1;
                read_first = beat == 0;
                read_last = beat == 255;
                read_final = pass == passes - 1;
                read_base = 7'(pass * LANES);
                rd_word = {$urandom, $urandom};
            end
            @(negedge clk);
            read_valid = 1'b0;
            read_first = 1'b0;
            read_last = 1'b0;
            read_final = 1'b0;
            rd_word = {$urandom, $urandom};
            if (max_gap > 0) idle($urandom_range(0, max_gap));
        end
    endtask

    // One fused update pass; the read words come from the bench
    task automatic update_pass();
        int waited;
        @(negedge clk);
        path_count = 3'($urandom_range(1, 4));
        for (int path = 0; path < 4; path++) begin
            path_delay[path] = 6'($urandom);
            gain_i[path] = 16'($urandom);
            gain_q[path] = 16'($urandom);
        end
        start = 1'b1;
        update_running = 1'b1;
        @(negedge clk);
        start = 1'b0;
        waited = 0;
        while (!done && waited < 2000) begin
            rd_word = {$urandom, $urandom};
            @(negedge clk);
            waited++;
        end
        if (!done) fail("update pass gave no done pulse");
        @(negedge clk);
        update_running = 1'b0;
    endtask

    task automatic pulse_reset(input int cycles);
        @(negedge clk);
        rst = 1'b1;
        idle(cycles);
        rst = 1'b0;
    endtask

    task automatic clear_pass_counts();
        for (int unit = 0; unit < UNITS; unit++) unit_edges_in_pass[unit] = 0;
    endtask

    // A gate that never opened would also pass the idle rule, so each unit
    // must have clocked through its work.
    task automatic expect_worked(input int unit, input int at_least, input string what);
        if (unit_edges_in_pass[unit] < at_least) begin
            fail($sformatf("%s: %0d gated clock edges during %s, expected at least %0d", unit_name(unit),
                           unit_edges_in_pass[unit], what, at_least));
        end
    endtask

    task automatic finish_group(input string name);
        for (int unit = 0; unit < UNITS; unit++) begin
            for (int rule = 0; rule < 3; rule++) begin
                if (rule_failures[unit][rule] > 0) begin
                    $display("ERROR %s: %0d cycles break the %s rule", unit_name(unit), rule_failures[unit][rule],
                             rule_name(rule));
                end
                rule_failures[unit][rule] = 0;
            end
        end
        if (errors == group_errors_base) begin
            checks_passed++;
            $display("PASS %s", name);
        end else begin
            checks_failed++;
            $display("FAIL %s", name);
        end
        group_errors_base = errors;
    endtask

    // ------------------------------------------------------------------------
    // Tests
    // ------------------------------------------------------------------------

    initial begin
        int passes;
        void'($value$plusargs("seed=%d", seed));
        void'($urandom(seed));
        passes = (64 + LANES - 1) / LANES;

        // power-up reset, then idle
        idle(6);
        rst = 1'b0;
        idle(200);
        finish_group("gates shut after the power-up reset");

        // sweeps back to back and with gaps; lanes past delay 63 stay shut
        clear_pass_counts();
        sweep(0);
        idle(100);
        sweep(20);
        idle(100);
        for (int lane = 0; lane < LANES; lane++) begin
            expect_worked(lane, 2 * 256 * (lane + (passes - 1) * LANES <= 63 ? passes : passes - 1), "two sweeps");
        end
        finish_group("lane gates open for their beats only");

        // update passes alone and with a sweep in between
        clear_pass_counts();
        update_pass();
        idle(50);
        sweep(5);
        update_pass();
        idle(100);
        expect_worked(LANES, 2 * 518, "two update passes");
        for (int lane = 0; lane < LANES; lane++) expect_worked(lane, 512, "two update passes");
        finish_group("update gate open for its pass only");

        // resets while busy and while idle
        clear_pass_counts();
        fork
            sweep(0);
            begin
                idle($urandom_range(300, 3000));
                pulse_reset($urandom_range(2, 6));
            end
        join
        idle(50);
        pulse_reset(4);
        idle(100);
        finish_group("gates open during reset, shut after it");

        // test enable opens every gate, in work and idle
        clear_pass_counts();
        @(negedge clk);
        scan_en = 1'b1;
        idle(100);
        scan_en = 1'b0;
        idle(50);
        @(negedge clk);
        scan_en = 1'b1;
        update_pass();
        scan_en = 1'b0;
        idle(100);
        finish_group("scan_en opens every gate");

        $display("gate_tb: %0d passed, %0d failed", checks_passed, checks_failed);
        $finish;
    end

    initial begin
        #2000000;
        $display("ERROR gate_tb timed out");
        $display("gate_tb: %0d passed, %0d failed", checks_passed, checks_failed + 1);
        $finish;
    end

endmodule
