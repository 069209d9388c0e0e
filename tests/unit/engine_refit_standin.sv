// ----------------------------------------------------------------------------
// engine_refit_standin.sv
// Refit replaying the reference model, for the engine testbench
// ----------------------------------------------------------------------------

// Each solve returns the next gain set that the reference model computed for
// the case, and each select the model's first path, after the planned
// latencies. The replay stays in step only while the engine issues the same
// solves as the model, so any divergence shows up in the trace check.
module cpm_refit (
    input  logic             clk,
    input  logic             rst,
    input  logic             scan_en,
    input  logic             solve_start,
    input  logic [2:0]       npaths,
    input  logic [3:0][5:0]  delays,
    input  logic [3:0][39:0] corr_i,
    input  logic [3:0][39:0] corr_q,
    input  logic             select_start,
    input  logic [31:0]      ratio,
    output logic             done,
    output logic [3:0][15:0] gain_fx_i,
    output logic [3:0][15:0] gain_fx_q,
    output logic [1:0]       first_index,
    output logic [31:0]      first_gain_re,
    output logic [31:0]      first_gain_im
);

    string case_dir = "build/unit_engine/case";
    int solve_cycles = 1000;
    int select_cycles = 16;
    int remaining;
    int solve_next = 0;
    int select_next = 0;
    int mismatches = 0;

    // solve: {npaths, delays, gains i and q of paths 3..0}; select: {index, re, im}
    logic [167:0] solve_table [0:255];
    logic [71:0]  select_table [0:63];
    logic [167:0] solve_entry;
    logic [71:0]  select_entry;

    initial begin
        void'($value$plusargs("case=%s", case_dir));
        void'($value$plusargs("refit_cycles=%d", solve_cycles));
        void'($value$plusargs("select_cycles=%d", select_cycles));
        $readmemh({case_dir, "/solve.hex"}, solve_table);
        $readmemh({case_dir, "/select.hex"}, select_table);
    end

    logic solving;
    logic [23:0] delay_mask;

    always_ff @(posedge clk) begin
        if (rst) begin
            done <= 1'b0;
            remaining <= 0;
        end else begin
            done <= 1'b0;
            if (solve_start) begin
                solve_entry = solve_table[solve_next];
                delay_mask = 24'((1 << (6 * int'(npaths))) - 1);
                if (solve_entry[167:160] != 8'(npaths) || solve_entry[151:128] != (delays & delay_mask)) begin
                    $display("refit stand-in: solve %0d with %0d paths %h, model has %0d paths %h", solve_next,
                             npaths, delays, solve_entry[167:160], solve_entry[151:128]);
                    mismatches <= mismatches + 1;
                end
                solve_next <= solve_next + 1;
                solving <= 1'b1;
                remaining <= solve_cycles;
            end else if (select_start) begin
                select_next <= select_next + 1;
                solving <= 1'b0;
                remaining <= select_cycles;
            end else if (remaining > 0) begin
                remaining <= remaining - 1;
                if (remaining == 1) begin
                    done <= 1'b1;
                    if (solving) begin
                        solve_entry = solve_table[solve_next - 1];
                        for (int path = 0; path < 4; path++) begin
                            gain_fx_i[path] <= solve_entry[32 * path +: 16];
                            gain_fx_q[path] <= solve_entry[32 * path + 16 +: 16];
                        end
                    end else begin
                        select_entry = select_table[select_next - 1];
                        first_index <= select_entry[65:64];
                        first_gain_re <= select_entry[63:32];
                        first_gain_im <= select_entry[31:0];
                    end
                end
            end
        end
    end

endmodule
