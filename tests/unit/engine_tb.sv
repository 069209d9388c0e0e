// ----------------------------------------------------------------------------
// engine_tb.sv
// Unit testbench of the station engine
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module engine_tb #(
    parameter int LANES = 4
);

    // ------------------------------------------------------------------------
    // Clock, reset and options
    // ------------------------------------------------------------------------

    logic clk = 1'b0;
    logic rst = 1'b1;
    longint cycle = 0;

    always #0.5 clk = ~clk;

    string case_dir = "build/unit_engine/case";
    string trace_path = "build/unit_engine/trace.txt";
    int max_distance = 8;
    int stall_percent = 30;
    int seed = 1;
    int errors = 0;
    int trace;

    initial begin
        void'($value$plusargs("case=%s", case_dir));
        void'($value$plusargs("trace=%s", trace_path));
        void'($value$plusargs("max_distance=%d", max_distance));
        void'($value$plusargs("stall=%d", stall_percent));
        void'($value$plusargs("seed=%d", seed));
        trace = $fopen(trace_path, "w");
        $fwrite(trace, "lanes %0d\n", LANES);
    end

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // ------------------------------------------------------------------------
    // Engine
    // ------------------------------------------------------------------------

    logic        q_valid;
    logic        q_ready;
    logic        q_marker;
    logic [2:0]  q_macro;
    logic [2:0]  q_slot;
    logic        release_valid;
    logic [2:0]  release_macro;
    logic        eng_ce;
    logic        eng_we;
    logic [2:0]  eng_macro;
    logic [7:0]  eng_addr;
    logic [63:0] eng_wdata;
    logic [63:0] rd_word;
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
    logic        busy;

    cpm_engine #(
        .LANES(LANES)
    ) dut (
        .clk          (clk),
        .rst          (rst),
        .scan_en      (1'b0),
        .q_valid      (q_valid),
        .q_ready      (q_ready),
        .q_marker     (q_marker),
        .q_macro      (q_macro),
        .q_slot       (q_slot),
        .release_valid(release_valid),
        .release_macro(release_macro),
        .eng_ce       (eng_ce),
        .eng_we       (eng_we),
        .eng_macro    (eng_macro),
        .eng_addr     (eng_addr),
        .eng_wdata    (eng_wdata),
        .rd_word      (rd_word),
        .cfg_request  (cfg_request),
        .cfg_done     (cfg_done),
        .cfg_ref_slot (cfg_ref_slot),
        .cfg_max_paths(cfg_max_paths),
        .cfg_threshold(cfg_threshold),
        .cfg_ratio    (cfg_ratio),
        .cfg_q_phase  (cfg_q_phase),
        .cfg_q_rate   (cfg_q_rate),
        .cfg_r_meas   (cfg_r_meas),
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
        .busy         (busy)
    );

    // ------------------------------------------------------------------------
    // Memory bank model
    // ------------------------------------------------------------------------

    // Eight macros, overwrite and read first, with rd_word captured only in
    // the cycle after an engine read.
    logic [63:0] memory [0:2047];
    logic [63:0] macro_out [0:7];
    logic        read_pending;
    logic [2:0]  read_macro;
    longint      last_read [0:2047];
    longint      longest_distance = 0;

    int corrupt_word = -1;

    // +corrupt flips one residual bit after the load, so that the check
    // against the unchanged case can be seen to fail.
    initial begin
        $readmemh({case_dir, "/memory.hex"}, memory);
        if ($value$plusargs("corrupt=%d", corrupt_word)) begin
            memory[corrupt_word][3] = ~memory[corrupt_word][3];
        end
        for (int word = 0; word < 2048; word++) begin
            last_read[word] = -1;
        end
    end

    always @(posedge clk) begin
        if (eng_ce) begin
            macro_out[eng_macro] <= memory[{eng_macro, eng_addr}];
            if (eng_we) begin
                memory[{eng_macro, eng_addr}] <= eng_wdata;
            end
        end
        read_pending <= eng_ce & ~eng_we;
        read_macro <= eng_macro;
        if (read_pending) begin
            rd_word <= macro_out[read_macro];
        end
    end

    // write-back distance
    always @(posedge clk) begin
        if (!rst && eng_ce) begin
            if (!eng_we) begin
                last_read[{eng_macro, eng_addr}] = cycle;
            end else begin
                longint distance;
                distance = cycle - last_read[{eng_macro, eng_addr}];
                assert (last_read[{eng_macro, eng_addr}] >= 0 && distance <= max_distance)
                else begin
                    $error("write of macro %0d address %0d is %0d cycles after its read", eng_macro, eng_addr, distance);
                    errors++;
                end
                if (distance > longest_distance) longest_distance = distance;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Fill-order queue
    // ------------------------------------------------------------------------

    logic [7:0] queue [0:63];
    int queue_length = 0;
    int queue_head = 0;

    initial begin
        for (int entry = 0; entry < 64; entry++) begin
            queue[entry] = 8'hFF;
        end
        $readmemh({case_dir, "/queue.hex"}, queue);
        while (queue_length < 64 && queue[queue_length] != 8'hFF) begin
            queue_length++;
        end
    end

    assign q_valid = !rst && queue_head < queue_length;
    assign q_marker = queue[queue_head][6];
    assign q_macro = queue[queue_head][5:3];
    assign q_slot = queue[queue_head][2:0];

    // ------------------------------------------------------------------------
    // Settings snapshot
    // ------------------------------------------------------------------------

    logic [95:0] settings [0:15];
    int occasion = 0;
    int snapshot_countdown = 0;
    longint snapshot_cycles = 0;

    initial begin
        $readmemh({case_dir, "/settings.hex"}, settings);
    end

    assign cfg_ref_slot = 3'd0;
    assign cfg_q_phase = 32'h3727C5AC;
    assign cfg_q_rate = 32'h358637BD;
    assign cfg_r_meas = 32'h3A83126F;

    // The snapshot answers a fixed number of cycles after the request, as the
    // crossing would, and those cycles are left out of the station count.
    always @(posedge clk) begin
        cfg_done <= 1'b0;
        if (rst) begin
            snapshot_countdown <= 0;
        end else if (cfg_request) begin
            assert (snapshot_countdown == 0) else begin
                $error("snapshot requested twice");
                errors++;
            end
            snapshot_countdown <= 12;
            cfg_max_paths <= 3'bx;
            cfg_threshold <= 32'bx;
            cfg_ratio <= 32'bx;
        end else if (snapshot_countdown > 0) begin
            snapshot_countdown <= snapshot_countdown - 1;
            if (snapshot_countdown == 1) begin
                cfg_max_paths <= settings[occasion][66:64];
                cfg_threshold <= settings[occasion][63:32];
                cfg_ratio <= settings[occasion][31:0];
                cfg_done <= 1'b1;
                $fwrite(trace, "occasion %0d max_paths %0d threshold %0d ratio %08x\n", occasion,
                        settings[occasion][66:64], settings[occasion][63:32], settings[occasion][31:0]);
                occasion <= occasion + 1;
            end
        end
        if (cfg_request || snapshot_countdown > 0) begin
            snapshot_cycles <= snapshot_cycles + 1;
        end
    end

    // ------------------------------------------------------------------------
    // Result sink
    // ------------------------------------------------------------------------

    int station = -1;
    int sweep = 0;
    int results = 0;
    int markers = 0;
    longint station_begin = 0;
    longint station_snapshot = 0;
    longint largest_station = 0;
    logic [2:0] station_macro;
    logic result_seen;
    logic release_due;

    always @(posedge clk) begin
        if (rst) begin
            res_ready <= 1'b0;
        end else begin
            res_ready <= $urandom_range(99) >= stall_percent;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            queue_head <= 0;
            result_seen <= 1'b0;
            release_due <= 1'b0;
        end else begin
            release_due <= 1'b0;

            if (q_valid && q_ready) begin
                queue_head <= queue_head + 1;
                if (!q_marker) begin
                    station <= station + 1;
                    sweep <= 0;
                    station_begin <= cycle;
                    station_snapshot <= snapshot_cycles;
                    station_macro <= q_macro;
                    result_seen <= 1'b0;
                    $fwrite(trace, "station %0d macro %0d slot %0d occasion %0d\n", station + 1, q_macro, q_slot,
                            occasion);
                end
            end

            // cycles from taking the station to its result, less the snapshot wait
            if (res_valid && !res_marker && !result_seen) begin
                longint spent;
                result_seen <= 1'b1;
                spent = cycle - station_begin - (snapshot_cycles - station_snapshot);
                if (spent > largest_station) largest_station = spent;
                $fwrite(trace, "result %0d slot %0d npaths %0d delay %0d phase %0d cycles %0d\n", station, res_slot,
                        res_npaths, res_delay, res_phase, spent);
            end

            if (res_valid && res_ready) begin
                if (res_marker) begin
                    markers <= markers + 1;
                    $fwrite(trace, "marker ref_slot %0d q_phase %08x q_rate %08x r_meas %08x\n", res_ref_slot,
                            res_q_phase, res_q_rate, res_r_meas);
                end else begin
                    results <= results + 1;
                    release_due <= 1'b1;
                end
            end

            // the macro goes back to the pool only after its result was taken
            assert (release_valid == release_due) else begin
                $error("release %0b when %0b was due", release_valid, release_due);
                errors++;
            end
            if (release_valid) begin
                assert (release_macro == station_macro) else begin
                    $error("released macro %0d, station held macro %0d", release_macro, station_macro);
                    errors++;
                end
                $fwrite(trace, "release %0d\n", release_macro);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Trace of the engine's internal results
    // ------------------------------------------------------------------------

    logic solving;
    logic [5:0] picked_delay;
    logic [31:0] picked_metric;

    always @(posedge clk) begin
        if (dut.solve_start) begin
            solving <= 1'b1;
        end else if (dut.select_start) begin
            solving <= 1'b0;
        end
    end

    // The peak unit decides from best_delay and best_metric in its pick_stage
    // cycle and raises pick_valid one cycle later, so both are held here.
    always @(posedge clk) begin
        if (dut.peak.pick_stage) begin
            picked_delay <= dut.peak.best_delay;
            picked_metric <= dut.peak.best_metric;
        end
    end

    always @(posedge clk) begin
        if (!rst) begin
            if (dut.station_start) begin
                $fwrite(trace, "settings %0d max_paths %0d threshold %0d ratio %08x\n", station, cfg_max_paths,
                        cfg_threshold, cfg_ratio);
            end
            if (dut.result_valid) begin
                for (int lane = 0; lane < LANES; lane++) begin
                    int delay;
                    delay = int'(dut.result_base) + lane;
                    if (delay <= 63) begin
                        $fwrite(trace, "corr %0d %0d %0d %0d %0d\n", station, sweep, delay,
                                $signed(dut.result_i[lane]), $signed(dut.result_q[lane]));
                    end
                end
            end
            if (dut.peak.compare_valid && dut.peak.compare_in_range) begin
                $fwrite(trace, "metric %0d %0d %0d %0d\n", station, sweep, dut.peak.compare_delay,
                        dut.peak.compare_metric);
            end
            if (dut.pick_valid) begin
                $fwrite(trace, "pick %0d %0d %0d %0d %0d\n", station, sweep, picked_delay, picked_metric,
                        dut.pick_accept);
                sweep <= sweep + 1;
            end
            if (dut.refit_done && solving) begin
                $fwrite(trace, "refit %0d %0d", station, dut.path_count);
                for (int path = 0; path < 4; path++) begin
                    $fwrite(trace, " %0d %0d", $signed(dut.gain_fx_i[path]), $signed(dut.gain_fx_q[path]));
                end
                $fwrite(trace, "\n");
            end
            if (dut.refit_done && !solving) begin
                $fwrite(trace, "first %0d %0d %08x %08x\n", station, dut.first_index, dut.first_gain_re,
                        dut.first_gain_im);
            end
            if (eng_ce && eng_we) begin
                $fwrite(trace, "write %0d %0d %0d %016x\n", station, sweep, eng_addr, eng_wdata);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Run
    // ------------------------------------------------------------------------

    initial begin
        void'($urandom(seed));
        repeat (40) @(posedge clk);
        rst <= 1'b0;
        while (!(queue_head == queue_length && !busy && !res_valid) && cycle < 2000000) begin
            @(posedge clk);
        end
        repeat (20) @(posedge clk);
        if (cycle >= 2000000) begin
            $error("run did not finish");
            errors++;
        end
`ifdef STANDIN_CORDIC
        errors += dut.cordic.mismatches;
`endif
`ifdef STANDIN_REFIT
        errors += dut.refit.mismatches;
`endif
        $fwrite(trace, "summary results %0d markers %0d longest_distance %0d largest_station %0d errors %0d\n",
                results, markers, longest_distance, largest_station, errors);
        $fclose(trace);
        $display("engine_tb LANES=%0d: %0d results, %0d markers, write distance %0d, largest station %0d cycles, %0d errors",
                 LANES, results, markers, longest_distance, largest_station, errors);
        $finish;
    end

endmodule
