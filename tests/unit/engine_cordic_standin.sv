// ----------------------------------------------------------------------------
// engine_cordic_standin.sv
// Phase unit replaying the reference model, for the engine testbench
// ----------------------------------------------------------------------------

// Returns the model's referred phase for the next station with a path, and
// counts a mismatch when the gain or delay it is given differs from the
// model's first path.
module cpm_cordic (
    input  logic        clk,
    input  logic        rst,
    input  logic        start,
    input  logic [31:0] gain_re,
    input  logic [31:0] gain_im,
    input  logic [5:0]  delay,
    output logic        done,
    output logic [15:0] phase
);

    string case_dir = "build/unit_engine/case";
    int latency = 24;
    int remaining;
    int next = 0;
    int mismatches = 0;

    // {delay, gain re, gain im, phase}
    logic [87:0] table_entries [0:63];
    logic [87:0] entry;

    initial begin
        void'($value$plusargs("case=%s", case_dir));
        void'($value$plusargs("cordic_cycles=%d", latency));
        $readmemh({case_dir, "/cordic.hex"}, table_entries);
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            done <= 1'b0;
            remaining <= 0;
        end else begin
            done <= 1'b0;
            if (start) begin
                entry = table_entries[next];
                if (entry[87:80] != {2'd0, delay} || entry[79:48] != gain_re || entry[47:16] != gain_im) begin
                    $display("cordic stand-in: call %0d with delay %0d gain %h %h, model has %0d %h %h", next, delay,
                             gain_re, gain_im, entry[87:80], entry[79:48], entry[47:16]);
                    mismatches <= mismatches + 1;
                end
                next <= next + 1;
                remaining <= latency;
            end else if (remaining > 0) begin
                remaining <= remaining - 1;
                if (remaining == 1) begin
                    done <= 1'b1;
                    phase <= table_entries[next - 1][15:0];
                end
            end
        end
    end

endmodule
