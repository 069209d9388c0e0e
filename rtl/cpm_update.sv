// ----------------------------------------------------------------------------
// cpm_update.sv
// Residual update pass, r = h - sum of g conj(w)
// ----------------------------------------------------------------------------

module cpm_update (
    input  logic             clk,
    input  logic             rst,
    input  logic             scan_en,

    input  logic             start,
    input  logic [2:0]       path_count,
    input  logic [3:0][5:0]  path_delay,
    input  logic [3:0][15:0] gain_i,
    input  logic [3:0][15:0] gain_q,

    // requests for the engine's port flops, and the read word
    output logic             port_read,
    output logic             port_write,
    output logic [7:0]       port_addr,
    output logic [63:0]      port_wdata,
    input  logic [63:0]      rd_word,

    // updated residual to the lanes
    output logic             beat_valid,
    output logic             beat_first,
    output logic             beat_last,
    output logic [31:0]      beat_data,

    output logic             done
);

    // Subcarrier k runs through the phasor stage in cycles 2k (paths 0 and 1)
    // and 2k + 1 (paths 2 and 3), counted from the cycle after start. Its sum
    // is ready in 2k + 5, which is when the word read in 2k + 3 arrives, and
    // the write follows in 2k + 8, five cycles after the read.
    localparam logic [9:0] PHASOR_END  = 10'd511;
    localparam logic [9:0] READ_FIRST  = 10'd2;
    localparam logic [9:0] READ_END    = 10'd512;
    localparam logic [9:0] RESULT_FIRST = 10'd5;
    localparam logic [9:0] RESULT_END  = 10'd515;
    localparam logic [9:0] WRITE_FIRST = 10'd7;
    localparam logic [9:0] WRITE_END   = 10'd517;

    // ------------------------------------------------------------------------
    // Clock gate
    // ------------------------------------------------------------------------

    logic       gated_clk;
    logic       busy;
    logic [9:0] count;

    cpm_clock_gate update_gate (
        .clk        (clk),
        .enable     (rst | start | busy),
        .test_enable(scan_en),
        .gated_clk  (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
        if (rst) begin
            busy <= 1'b0;
        end else if (start) begin
            busy <= 1'b1;
        end else if (count == WRITE_END) begin
            busy <= 1'b0;
        end
    end

    always_ff @(posedge gated_clk) begin
        if (start) begin
            count <= 10'd0;
        end else if (busy) begin
            count <= count + 10'd1;
        end
    end

    assign done = busy && count == WRITE_END;

    // ------------------------------------------------------------------------
    // Gains and delays of the pass
    // ------------------------------------------------------------------------

    logic [3:0][15:0] gain_i_pass;
    logic [3:0][15:0] gain_q_pass;
    logic [3:0][5:0]  delay_pass;

    // Paths past the count get a zero gain, so they add nothing to the sum.
    always_ff @(posedge gated_clk) begin
        if (start) begin
            for (int path = 0; path < 4; path++) begin
                gain_i_pass[path] <= 3'(path) < path_count ? gain_i[path] : 16'd0;
                gain_q_pass[path] <= 3'(path) < path_count ? gain_q[path] : 16'd0;
            end
            delay_pass <= path_delay;
        end
    end

    // ------------------------------------------------------------------------
    // Phasor generators
    // ------------------------------------------------------------------------

    logic [3:0][9:0] phase;
    logic            phasor_slot;
    logic            phasor_active;

    assign phasor_slot = count[0];
    assign phasor_active = busy && count <= PHASOR_END;

    always_ff @(posedge gated_clk) begin
        if (start) begin
            phase <= '0;
        end else if (phasor_active && phasor_slot) begin
            for (int path = 0; path < 4; path++) begin
                phase[path] <= phase[path] + {4'd0, delay_pass[path]};
            end
        end
    end

    logic [1:0][9:0] cos_phasor;
    logic [1:0][9:0] sin_phasor;
    logic [1:0][9:0] sin_negated;
    logic            phasor_slot_late;

    for (genvar member = 0; member < 2; member++) begin : phasor_pair
        logic [9:0] selected;
        logic [8:0] index_direct;
        logic [8:0] index_mirror;
        logic [8:0] cos_magnitude;
        logic [8:0] sin_magnitude;
        logic       cos_negative;
        logic       sin_negative;

        assign selected = phasor_slot ? phase[member + 2] : phase[member];
        assign index_direct = {1'b0, selected[7:0]};
        assign index_mirror = 9'd256 - index_direct;
        assign cos_negative = selected[9] ^ selected[8];
        assign sin_negative = selected[9];

        cpm_quarter_wave_rom cos_rom (
            .index(selected[8] ? index_direct : index_mirror),
            .value(cos_magnitude)
        );

        cpm_quarter_wave_rom sin_rom (
            .index(selected[8] ? index_mirror : index_direct),
            .value(sin_magnitude)
        );

        always_ff @(posedge gated_clk) begin
            cos_phasor[member] <= cos_negative ? -$signed({1'b0, cos_magnitude}) : $signed({1'b0, cos_magnitude});
            sin_phasor[member] <= sin_negative ? -$signed({1'b0, sin_magnitude}) : $signed({1'b0, sin_magnitude});
            sin_negated[member] <= sin_negative ? $signed({1'b0, sin_magnitude}) : -$signed({1'b0, sin_magnitude});
        end
    end

    always_ff @(posedge gated_clk) begin
        phasor_slot_late <= phasor_slot;
    end

    // ------------------------------------------------------------------------
    // Products g * conj(w) in carry-save form
    // ------------------------------------------------------------------------

    // Sum of four signed 16 x 10 products modulo 2^28 as a sum and a carry
    // row. Negative-weight partial product bits are inverted (Baugh-Wooley)
    // with their corrections in one constant row, and a Wallace tree takes the
    // 41 rows down to two.
    localparam logic [27:0] BAUGH_WOOLEY_FOUR = 28'((1 << 27) + (1 << 17) + (1 << 11));

    function automatic logic [55:0] product_sum(input logic [3:0][15:0] x, input logic [3:0][9:0] a);
        logic [27:0] rows [41];
        logic [27:0] reduced [41];
        int row_count;
        int next_count;
        logic [15:0] x_term;
        logic [9:0] a_term;
        for (int term = 0; term < 4; term++) begin
            // One operand pair at a time, so that every select below is on
            // a one-dimensional vector.
            x_term = x[term];
            a_term = a[term];
            for (int bit_index = 0; bit_index < 9; bit_index++) begin
                rows[10 * term + bit_index] = 28'({~(a_term[bit_index] & x_term[15]),
                                                   x_term[14:0] & {15{a_term[bit_index]}}}) << bit_index;
            end
            rows[10 * term + 9] = 28'({a_term[9] & x_term[15], ~(x_term[14:0] & {15{a_term[9]}})}) << 9;
        end
        rows[40] = BAUGH_WOOLEY_FOUR;
        row_count = 41;
        for (int level = 0; level < 8; level++) begin
            next_count = 0;
            for (int group = 0; group < row_count / 3; group++) begin
                reduced[next_count] = rows[3 * group] ^ rows[3 * group + 1] ^ rows[3 * group + 2];
                reduced[next_count + 1] = {(rows[3 * group][26:0] & rows[3 * group + 1][26:0])
                                     | (rows[3 * group][26:0] & rows[3 * group + 2][26:0])
                                     | (rows[3 * group + 1][26:0] & rows[3 * group + 2][26:0]), 1'b0};
                next_count = next_count + 2;
            end
            for (int rest = 3 * (row_count / 3); rest < row_count; rest++) begin
                reduced[next_count] = rows[rest];
                next_count = next_count + 1;
            end
            for (int row = 0; row < next_count; row++) begin
                rows[row] = reduced[row];
            end
            row_count = next_count;
        end
        return {rows[1], rows[0]};
    endfunction

    logic [1:0][15:0] selected_i;
    logic [1:0][15:0] selected_q;
    logic [55:0]      product_i;
    logic [55:0]      product_q;
    logic             product_slot;

    for (genvar member = 0; member < 2; member++) begin : gain_select
        assign selected_i[member] = phasor_slot_late ? gain_i_pass[member + 2] : gain_i_pass[member];
        assign selected_q[member] = phasor_slot_late ? gain_q_pass[member + 2] : gain_q_pass[member];
    end

    always_ff @(posedge gated_clk) begin
        product_i <= product_sum({selected_q[1], selected_i[1], selected_q[0], selected_i[0]},
                                 {sin_phasor[1], cos_phasor[1], sin_phasor[0], cos_phasor[0]});
        product_q <= product_sum({selected_i[1], selected_q[1], selected_i[0], selected_q[0]},
                                 {sin_negated[1], cos_phasor[1], sin_negated[0], cos_phasor[0]});
        product_slot <= phasor_slot_late;
    end

    // ------------------------------------------------------------------------
    // Pair sums and the rounded total
    // ------------------------------------------------------------------------

    logic [27:0]        pair_i;
    logic [27:0]        pair_q;
    logic               pair_slot;
    logic [27:0]        held_i;
    logic [27:0]        held_q;
    logic signed [28:0] total_i;
    logic signed [28:0] total_q;
    logic signed [19:0] model_i;
    logic signed [19:0] model_q;

    always_ff @(posedge gated_clk) begin
        pair_i <= product_i[55:28] + product_i[27:0];
        pair_q <= product_q[55:28] + product_q[27:0];
        pair_slot <= product_slot;
    end

    assign total_i = 29'($signed(pair_i)) + 29'($signed(held_i)) + 29'sd256;
    assign total_q = 29'($signed(pair_q)) + 29'($signed(held_q)) + 29'sd256;

    always_ff @(posedge gated_clk) begin
        if (pair_slot) begin
            model_i <= total_i[28:9];
            model_q <= total_q[28:9];
        end else begin
            held_i <= pair_i;
            held_q <= pair_q;
        end
    end

    // ------------------------------------------------------------------------
    // Subtract and saturate
    // ------------------------------------------------------------------------

    function automatic logic [15:0] saturate(input logic signed [20:0] value);
        if (value > 21'sd32767) begin
            return 16'h7FFF;
        end
        if (value < -21'sd32768) begin
            return 16'h8000;
        end
        return value[15:0];
    endfunction

    logic signed [20:0] difference_i;
    logic signed [20:0] difference_q;
    logic               result_step;

    assign difference_i = 21'($signed(rd_word[47:32])) - 21'(model_i);
    assign difference_q = 21'($signed(rd_word[63:48])) - 21'(model_q);
    assign result_step = busy && count[0] && count >= RESULT_FIRST && count <= RESULT_END;

    always_ff @(posedge gated_clk) begin
        if (result_step) begin
            port_wdata <= {rd_word[63:32], saturate(difference_q), saturate(difference_i)};
        end
    end

    always_ff @(posedge gated_clk) begin
        if (rst) begin
            beat_valid <= 1'b0;
        end else begin
            beat_valid <= result_step;
        end
    end

    always_ff @(posedge gated_clk) begin
        beat_first <= count == RESULT_FIRST;
        beat_last <= count == RESULT_END;
    end

    assign beat_data = port_wdata[31:0];

    // ------------------------------------------------------------------------
    // Port requests
    // ------------------------------------------------------------------------

    logic [7:0] read_addr;
    logic [7:0] write_addr;

    assign port_read = busy && !count[0] && count >= READ_FIRST && count <= READ_END;
    assign port_write = busy && count[0] && count >= WRITE_FIRST && count <= WRITE_END;
    assign port_addr = count[0] ? write_addr : read_addr;

    always_ff @(posedge gated_clk) begin
        if (start) begin
            read_addr <= 8'd0;
        end else if (port_read) begin
            read_addr <= read_addr + 8'd1;
        end
    end

    always_ff @(posedge gated_clk) begin
        if (start) begin
            write_addr <= 8'd0;
        end else if (port_write) begin
            write_addr <= write_addr + 8'd1;
        end
    end

endmodule
