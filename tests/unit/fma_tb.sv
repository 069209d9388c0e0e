// ----------------------------------------------------------------------------
// fma_tb.sv
// Vector testbench of the FP32 fused multiply-add
// ----------------------------------------------------------------------------

module fma_tb;

    logic        clk = 1'b0;
    logic        rst = 1'b1;
    logic        in_valid = 1'b0;
    logic [31:0] a = '0;
    logic [31:0] b = '0;
    logic [31:0] c = '0;
    logic        out_valid;
    logic [31:0] result;

    cpm_fma dut (
        .clk      (clk),
        .rst      (rst),
        .in_valid (in_valid),
        .a        (a),
        .b        (b),
        .c        (c),
        .out_valid(out_valid),
        .result   (result)
    );

    always #5 clk = ~clk;

    // ------------------------------------------------------------------------
    // Checker
    // ------------------------------------------------------------------------

    logic [127:0] pending[$];
    int           checked = 0;
    int           errors = 0;

    always @(posedge clk) begin
        if (!rst && out_valid) begin
            logic [127:0] expect_entry;
            if (pending.size() == 0) begin
                $display("ERROR unexpected out_valid");
                errors++;
            end else begin
                expect_entry = pending.pop_front();
                checked++;
                if (result !== expect_entry[31:0]) begin
                    errors++;
                    if (errors <= 20) begin
                        $display("ERROR fma(%08h, %08h, %08h) = %08h, expected %08h",
                                 expect_entry[127:96], expect_entry[95:64], expect_entry[63:32],
                                 result, expect_entry[31:0]);
                    end
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Stimulus
    // ------------------------------------------------------------------------

    initial begin
        string       path;
        int          file;
        int          fields;
        int          sent;
        int          latency;
        logic [31:0] va;
        logic [31:0] vb;
        logic [31:0] vc;
        logic [31:0] vr;

        if (!$value$plusargs("vectors=%s", path)) begin
            $fatal(1, "no +vectors=FILE given");
        end
        file = $fopen(path, "r");
        if (file == 0) begin
            $fatal(1, "cannot open %s", path);
        end

        repeat (3) @(posedge clk);
        rst <= 1'b0;

        // Latency from one isolated operation
        @(posedge clk);
        in_valid <= 1'b1;
        a        <= 32'h3F80_0000;
        b        <= 32'h4000_0000;
        c        <= 32'h3F80_0000;
        pending.push_back({32'h3F80_0000, 32'h4000_0000, 32'h3F80_0000, 32'h4040_0000});
        @(posedge clk);
        in_valid <= 1'b0;
        latency = 1;
        while (!out_valid) begin
            @(posedge clk);
            latency++;
        end
        $display("FIGURE fma_latency %0d", latency);

        // Vectors with random bubbles
        sent = 0;
        while (!$feof(file)) begin
            fields = $fscanf(file, "%h %h %h %h\n", va, vb, vc, vr);
            if (fields != 4) begin
                break;
            end
            while (($urandom % 16) == 0) begin
                @(posedge clk);
                in_valid <= 1'b0;
                a        <= $urandom;
                b        <= $urandom;
                c        <= $urandom;
            end
            @(posedge clk);
            in_valid <= 1'b1;
            a        <= va;
            b        <= vb;
            c        <= vc;
            pending.push_back({va, vb, vc, vr});
            sent++;
        end
        @(posedge clk);
        in_valid <= 1'b0;
        repeat (10) @(posedge clk);
        $fclose(file);

        if (pending.size() != 0) begin
            $display("ERROR %0d results missing", pending.size());
            errors++;
        end
        $display("fma_tb: %0d vectors checked, %0d errors", checked, errors);
        if (errors != 0 || sent == 0) begin
            $fatal(1, "fma_tb FAILED");
        end
        $display("fma_tb PASSED");
        $finish;
    end

endmodule
