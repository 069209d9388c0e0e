// ----------------------------------------------------------------------------
// refit_tb.sv
// Command testbench of the refit unit
// ----------------------------------------------------------------------------

module refit_tb;

    logic             clk = 1'b0;
    logic             rst = 1'b1;
    logic             scan_en = 1'b0;
    logic             solve_start = 1'b0;
    logic [2:0]       npaths = 3'd1;
    logic [3:0][5:0]  delays = '0;
    logic [3:0][39:0] corr_i = '0;
    logic [3:0][39:0] corr_q = '0;
    logic             select_start = 1'b0;
    logic [31:0]      ratio = '0;
    logic             done;
    logic [3:0][15:0] gain_fx_i;
    logic [3:0][15:0] gain_fx_q;
    logic [1:0]       first_index;
    logic [31:0]      first_gain_re;
    logic [31:0]      first_gain_im;

    cpm_refit dut (
        .clk          (clk),
        .rst          (rst),
        .scan_en      (scan_en),
        .solve_start  (solve_start),
        .npaths       (npaths),
        .delays       (delays),
        .corr_i       (corr_i),
        .corr_q       (corr_q),
        .select_start (select_start),
        .ratio        (ratio),
        .done         (done),
        .gain_fx_i    (gain_fx_i),
        .gain_fx_q    (gain_fx_q),
        .first_index  (first_index),
        .first_gain_re(first_gain_re),
        .first_gain_im(first_gain_im)
    );

    always #5 clk = ~clk;

    int errors = 0;
    int solves = 0;
    int selects = 0;
    int max_cycles[5] = '{0, 0, 0, 0, 0};
    int max_select = 0;

    task automatic fail(input string message);
        errors++;
        if (errors <= 20) begin
            $display("ERROR %s", message);
        end
    endtask

    // Cycles from the start pulse to done
    task automatic wait_done(output int cycles);
        cycles = 0;
        do begin
            @(posedge clk);
            cycles++;
            if (cycles > 5000) begin
                $fatal(1, "refit_tb: no done after 5000 cycles");
            end
        end while (!done);
        @(negedge clk);
        if (done) begin
            fail("done longer than one cycle");
        end
    endtask

    initial begin
        string       path;
        int          file;
        int          kind;
        int          cycles;
        int          n;
        logic [5:0]  delay_value[4];
        logic [39:0] corr_value[8];
        logic [31:0] gain_value[8];
        logic [15:0] fixed_value[8];
        logic [31:0] ratio_value;
        logic [1:0]  first_value;
        logic [31:0] first_re;
        logic [31:0] first_im;

        if (!$value$plusargs("vectors=%s", path)) begin
            $fatal(1, "no +vectors=FILE given");
        end
        file = $fopen(path, "r");
        if (file == 0) begin
            $fatal(1, "cannot open %s", path);
        end

        repeat (3) @(posedge clk);
        rst <= 1'b0;
        repeat (2) @(posedge clk);

        while ($fscanf(file, "%h", kind) == 1) begin
            if (kind == 0) begin
                void'($fscanf(file, "%h", n));
                for (int p = 0; p < 4; p++) void'($fscanf(file, "%h", delay_value[p]));
                for (int p = 0; p < 8; p++) void'($fscanf(file, "%h", corr_value[p]));
                for (int p = 0; p < 8; p++) void'($fscanf(file, "%h", gain_value[p]));
                for (int p = 0; p < 8; p++) void'($fscanf(file, "%h", fixed_value[p]));

                // Solve
                @(negedge clk);
                solve_start = 1'b1;
                npaths      = 3'(n);
                for (int p = 0; p < 4; p++) begin
                    delays[p] = delay_value[p];
                    corr_i[p] = corr_value[2*p];
                    corr_q[p] = corr_value[2*p+1];
                end
                @(negedge clk);
                solve_start = 1'b0;
                wait_done(cycles);
                solves++;
                if (cycles > max_cycles[n]) max_cycles[n] = cycles;

                for (int p = 0; p < n; p++) begin
                    if (dut.file_word[2*p] !== gain_value[2*p] || dut.file_word[2*p+1] !== gain_value[2*p+1]) begin
                        fail($sformatf("solve %0d n %0d gain %0d = %08h %08h, expected %08h %08h", solves, n, p,
                                       dut.file_word[2*p], dut.file_word[2*p+1], gain_value[2*p], gain_value[2*p+1]));
                    end
                end
                for (int p = 0; p < 4; p++) begin
                    if (gain_fx_i[p] !== fixed_value[p] || gain_fx_q[p] !== fixed_value[4+p]) begin
                        fail($sformatf("solve %0d n %0d gain_fx %0d = %04h %04h, expected %04h %04h", solves, n, p,
                                       gain_fx_i[p], gain_fx_q[p], fixed_value[p], fixed_value[4+p]));
                    end
                end
            end else begin
                void'($fscanf(file, "%h %h %h %h", ratio_value, first_value, first_re, first_im));

                // Select
                @(negedge clk);
                select_start = 1'b1;
                ratio        = ratio_value;
                @(negedge clk);
                select_start = 1'b0;
                ratio        = 32'hDEAD_BEEF;
                wait_done(cycles);
                selects++;
                if (cycles > max_select) max_select = cycles;
                if (first_index !== first_value || first_gain_re !== first_re || first_gain_im !== first_im) begin
                    fail($sformatf("select %0d ratio %08h: first %0d %08h %08h, expected %0d %08h %08h", selects,
                                   ratio_value, first_index, first_gain_re, first_gain_im, first_value, first_re,
                                   first_im));
                end
            end
            // Inputs change freely between commands
            corr_i = {4{40'h5A_A55A_A55A}};
            corr_q = {4{40'hA5_5AA5_5AA5}};
            delays = {4{6'h2A}};
        end
        $fclose(file);

        for (int m = 1; m <= 4; m++) begin
            $display("FIGURE refit_cycles_n%0d %0d", m, max_cycles[m]);
        end
        $display("FIGURE refit_cycles_select %0d", max_select);
        $display("refit_tb: %0d solves, %0d selects, %0d errors", solves, selects, errors);
        if (errors != 0 || solves == 0) begin
            $fatal(1, "refit_tb FAILED");
        end
        $display("refit_tb PASSED");
        $finish;
    end

endmodule
