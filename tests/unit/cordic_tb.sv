// ----------------------------------------------------------------------------
// cordic_tb.sv
// Vector testbench of the first-path CORDIC
// ----------------------------------------------------------------------------

module cordic_tb;

    logic        clk = 1'b0;
    logic        rst = 1'b1;
    logic        start = 1'b0;
    logic [31:0] gain_re = '0;
    logic [31:0] gain_im = '0;
    logic [5:0]  delay = '0;
    logic        done;
    logic [15:0] phase;

    cpm_cordic dut (
        .clk    (clk),
        .rst    (rst),
        .start  (start),
        .gain_re(gain_re),
        .gain_im(gain_im),
        .delay  (delay),
        .done   (done),
        .phase  (phase)
    );

    always #5 clk = ~clk;

    initial begin
        string       path;
        int          file;
        int          checked;
        int          errors;
        int          cycles;
        int          max_cycles;
        logic [31:0] value_re;
        logic [31:0] value_im;
        logic [5:0]  value_delay;
        logic [15:0] expected;

        if (!$value$plusargs("vectors=%s", path)) begin
            $fatal(1, "no +vectors=FILE given");
        end
        file = $fopen(path, "r");
        if (file == 0) begin
            $fatal(1, "cannot open %s", path);
        end

        checked    = 0;
        errors     = 0;
        max_cycles = 0;
        repeat (3) @(posedge clk);
        rst <= 1'b0;
        repeat (2) @(posedge clk);

        while ($fscanf(file, "%h %h %h %h", value_re, value_im, value_delay, expected) == 4) begin
            @(negedge clk);
            start   = 1'b1;
            gain_re = value_re;
            gain_im = value_im;
            delay   = value_delay;
            @(negedge clk);
            start   = 1'b0;
            gain_re = $urandom;
            gain_im = $urandom;
            delay   = 6'($urandom);
            cycles  = 1;
            while (!done) begin
                @(negedge clk);
                cycles++;
                if (cycles > 100) begin
                    $fatal(1, "cordic_tb: no done");
                end
            end
            if (cycles > max_cycles) max_cycles = cycles;
            checked++;
            if (phase !== expected) begin
                errors++;
                if (errors <= 20) begin
                    $display("ERROR gain %08h %08h delay %0d: phase %04h, expected %04h", value_re, value_im,
                             value_delay, phase, expected);
                end
            end
            @(negedge clk);
            if (done) begin
                errors++;
                $display("ERROR done longer than one cycle");
            end
        end
        $fclose(file);

        $display("FIGURE cordic_cycles %0d", max_cycles);
        $display("cordic_tb: %0d vectors checked, %0d errors", checked, errors);
        if (errors != 0 || checked == 0) begin
            $fatal(1, "cordic_tb FAILED");
        end
        $display("cordic_tb PASSED");
        $finish;
    end

endmodule
