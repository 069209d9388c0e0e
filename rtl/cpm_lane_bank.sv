// ----------------------------------------------------------------------------
// cpm_lane_bank.sv
// Broadcast register, delay lanes and pass hand-off
// ----------------------------------------------------------------------------

module cpm_lane_bank #(
    parameter int LANES = 4
) (
    input  logic                  clk,
    input  logic                  rst,
    input  logic                  scan_en,

    // beats read from the active macro, aligned with rd_word
    input  logic                  read_valid,
    input  logic                  read_first,
    input  logic                  read_last,
    input  logic                  read_final,
    input  logic [6:0]            read_base,
    input  logic [63:0]           rd_word,

    // beats of the fused update pass, always pass 0
    input  logic                  update_valid,
    input  logic                  update_first,
    input  logic                  update_last,
    input  logic [31:0]           update_data,

    // finished pass to the peak picker
    output logic                  result_valid,
    output logic                  result_final,
    output logic [6:0]            result_base,
    output logic [LANES-1:0][39:0] result_i,
    output logic [LANES-1:0][39:0] result_q
);

    localparam int LANE_LATENCY = 5;

    // ------------------------------------------------------------------------
    // Broadcast register
    // ------------------------------------------------------------------------

    logic        beat_valid;
    logic        beat_first;
    logic        beat_last;
    logic        beat_final;
    logic [6:0]  beat_base;
    logic [31:0] beat_data;

    always_ff @(posedge clk) begin
        if (rst) begin
            beat_valid <= 1'b0;
        end else begin
            beat_valid <= read_valid | update_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (update_valid) begin
            beat_first <= update_first;
            beat_last <= update_last;
            beat_final <= 1'b0;
            beat_base <= 7'd0;
            beat_data <= update_data;
        end else if (read_valid) begin
            beat_first <= read_first;
            beat_last <= read_last;
            beat_final <= read_final;
            beat_base <= read_base;
            beat_data <= rd_word[31:0];
        end
    end

    // ------------------------------------------------------------------------
    // Lanes
    // ------------------------------------------------------------------------

    // A lane whose delay is past 63 gets no valid beat, so its gate stays shut
    // and its stale sum is masked by index in the picker.
    for (genvar lane = 0; lane < LANES; lane++) begin : lanes
        logic [6:0] delay;
        logic       active;

        assign delay = beat_base + 7'(lane);
        assign active = beat_valid & (delay <= 7'd63);

        cpm_lane lane_unit (
            .clk     (clk),
            .rst     (rst),
            .scan_en (scan_en),
            .in_valid(active),
            .in_first(beat_first),
            .in_delay(delay[5:0]),
            .in_data (beat_data),
            .acc_i   (result_i[lane]),
            .acc_q   (result_q[lane])
        );
    end

    // ------------------------------------------------------------------------
    // Pass hand-off
    // ------------------------------------------------------------------------

    // The finished sums are visible for exactly one cycle when passes run back
    // to back, because the next pass clears the accumulators on its first beat.
    logic [LANE_LATENCY-1:0] done_pipe;
    logic [LANE_LATENCY-1:0] final_pipe;
    logic [LANE_LATENCY-1:0][6:0] base_pipe;

    always_ff @(posedge clk) begin
        if (rst) begin
            done_pipe <= '0;
        end else begin
            done_pipe <= {done_pipe[LANE_LATENCY-2:0], beat_valid & beat_last};
        end
    end

    always_ff @(posedge clk) begin
        final_pipe <= {final_pipe[LANE_LATENCY-2:0], beat_final};
        base_pipe <= {base_pipe[LANE_LATENCY-2:0], beat_base};
    end

    assign result_valid = done_pipe[LANE_LATENCY-1];
    assign result_final = final_pipe[LANE_LATENCY-1];
    assign result_base = base_pipe[LANE_LATENCY-1];

endmodule
