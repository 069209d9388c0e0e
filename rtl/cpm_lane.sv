// ----------------------------------------------------------------------------
// cpm_lane.sv
// Delay lane: phasor product and 40-bit accumulate
// ----------------------------------------------------------------------------

module cpm_lane (
    input  logic        clk,
    input  logic        rst,
    input  logic        scan_en,
    input  logic        in_valid,
    input  logic        in_first,
    input  logic [5:0]  in_delay,
    input  logic [31:0] in_data,
    output logic [39:0] acc_i,
    output logic [39:0] acc_q
);

    // ------------------------------------------------------------------------
    // Prefix adder
    // ------------------------------------------------------------------------

    // Kogge-Stone carry tree for the accumulate loop. Technology mapping may
    // restructure it, so the loop delay must be read on the mapped netlist.
    function automatic logic [39:0] prefix_add(input logic [39:0] a, input logic [39:0] b);
        logic [39:0] generate_bits;
        logic [39:0] propagate_bits;
        logic [39:0] generate_next;
        logic [39:0] propagate_next;
        generate_bits = a & b;
        propagate_bits = a ^ b;
        for (int span = 1; span < 40; span = span * 2) begin
            generate_next = generate_bits;
            propagate_next = propagate_bits;
            for (int bit_index = span; bit_index < 40; bit_index++) begin
                generate_next[bit_index] = generate_bits[bit_index]
                    | (propagate_bits[bit_index] & generate_bits[bit_index - span]);
                propagate_next[bit_index] = propagate_bits[bit_index] & propagate_bits[bit_index - span];
            end
            generate_bits = generate_next;
            propagate_bits = propagate_next;
        end
        return a ^ b ^ {generate_bits[38:0], 1'b0};
    endfunction

    // ------------------------------------------------------------------------
    // Clock gate
    // ------------------------------------------------------------------------

    logic gated_clk;
    logic valid_phase;
    logic valid_phasor;
    logic valid_product;
    logic valid_sum;

    cpm_clock_gate lane_gate (
        .clk        (clk),
        .enable     (rst | in_valid | valid_phase | valid_phasor | valid_product | valid_sum),
        .test_enable(scan_en),
        .gated_clk  (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
        if (rst) begin
            valid_phase <= 1'b0;
            valid_phasor <= 1'b0;
            valid_product <= 1'b0;
            valid_sum <= 1'b0;
        end else begin
            valid_phase <= in_valid;
            valid_phasor <= valid_phase;
            valid_product <= valid_phasor;
            valid_sum <= valid_product;
        end
    end

    // ------------------------------------------------------------------------
    // Phase index, m = k * d mod 1024
    // ------------------------------------------------------------------------

    logic [9:0]  phase;
    logic        first_phase;
    logic [31:0] data_phase;

    always_ff @(posedge gated_clk) begin
        if (in_valid) begin
            phase <= in_first ? 10'd0 : phase + {4'd0, in_delay};
        end
        first_phase <= in_first;
        data_phase <= in_data;
    end

    // ------------------------------------------------------------------------
    // Phasor from the quarter-wave table
    // ------------------------------------------------------------------------

    logic [1:0]  quadrant;
    logic [8:0]  index_direct;
    logic [8:0]  index_mirror;
    logic [8:0]  cos_index;
    logic [8:0]  sin_index;
    logic [8:0]  cos_magnitude;
    logic [8:0]  sin_magnitude;
    logic        cos_negative;
    logic        sin_negative;

    assign quadrant = phase[9:8];
    assign index_direct = {1'b0, phase[7:0]};
    assign index_mirror = 9'd256 - index_direct;
    assign cos_index = quadrant[0] ? index_direct : index_mirror;
    assign sin_index = quadrant[0] ? index_mirror : index_direct;
    assign cos_negative = quadrant[1] ^ quadrant[0];
    assign sin_negative = quadrant[1];

    cpm_quarter_wave_rom cos_rom (
        .index(cos_index),
        .value(cos_magnitude)
    );

    cpm_quarter_wave_rom sin_rom (
        .index(sin_index),
        .value(sin_magnitude)
    );

    logic [9:0]         cos_phasor;
    logic [9:0]         sin_phasor;
    logic [9:0]         sin_negated;
    logic               first_phasor;
    logic [15:0]        data_i_phasor;
    logic [15:0]        data_q_phasor;

    always_ff @(posedge gated_clk) begin
        cos_phasor <= cos_negative ? -$signed({1'b0, cos_magnitude}) : $signed({1'b0, cos_magnitude});
        sin_phasor <= sin_negative ? -$signed({1'b0, sin_magnitude}) : $signed({1'b0, sin_magnitude});
        sin_negated <= sin_negative ? $signed({1'b0, sin_magnitude}) : -$signed({1'b0, sin_magnitude});
        first_phasor <= first_phase;
        data_i_phasor <= data_phase[15:0];
        data_q_phasor <= data_phase[31:16];
    end

    // ------------------------------------------------------------------------
    // Products in carry-save form
    // ------------------------------------------------------------------------

    // x * a + y * b modulo 2^27 as a sum and a carry row. Negative-weight
    // partial product bits are inverted (Baugh-Wooley), so no row is sign
    // extended, and their corrections are gathered in one constant row. A
    // Wallace tree of full adders takes the 21 rows down to two in 7 levels,
    // so the stage ends without a carry chain.
    localparam logic [26:0] BAUGH_WOOLEY_PAIR = 27'((1 << 26) + (1 << 16) + (1 << 10));

    function automatic logic [53:0] product_pair(input logic [15:0] x, input logic [9:0] a,
                                                 input logic [15:0] y, input logic [9:0] b);
        logic [26:0] rows [21];
        logic [26:0] reduced [21];
        int row_count;
        int next_count;
        for (int bit_index = 0; bit_index < 9; bit_index++) begin
            rows[bit_index] = 27'({~(a[bit_index] & x[15]), x[14:0] & {15{a[bit_index]}}}) << bit_index;
            rows[bit_index + 10] = 27'({~(b[bit_index] & y[15]), y[14:0] & {15{b[bit_index]}}}) << bit_index;
        end
        rows[9] = 27'({a[9] & x[15], ~(x[14:0] & {15{a[9]}})}) << 9;
        rows[19] = 27'({b[9] & y[15], ~(y[14:0] & {15{b[9]}})}) << 9;
        rows[20] = BAUGH_WOOLEY_PAIR;
        row_count = 21;
        for (int level = 0; level < 7; level++) begin
            next_count = 0;
            for (int group = 0; group < row_count / 3; group++) begin
                reduced[next_count] = rows[3 * group] ^ rows[3 * group + 1] ^ rows[3 * group + 2];
                reduced[next_count + 1] = {(rows[3 * group][25:0] & rows[3 * group + 1][25:0])
                                     | (rows[3 * group][25:0] & rows[3 * group + 2][25:0])
                                     | (rows[3 * group + 1][25:0] & rows[3 * group + 2][25:0]), 1'b0};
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

    logic [53:0] product_i;
    logic [53:0] product_q;
    logic        first_product;

    always_ff @(posedge gated_clk) begin
        product_i <= product_pair(data_i_phasor, cos_phasor, data_q_phasor, sin_negated);
        product_q <= product_pair(data_i_phasor, sin_phasor, data_q_phasor, cos_phasor);
        first_product <= first_phasor;
    end

    // ------------------------------------------------------------------------
    // Complex sum
    // ------------------------------------------------------------------------

    logic [26:0] sum_i;
    logic [26:0] sum_q;
    logic        first_sum;

    always_ff @(posedge gated_clk) begin
        sum_i <= product_i[53:27] + product_i[26:0];
        sum_q <= product_q[53:27] + product_q[26:0];
        first_sum <= first_product;
    end

    // ------------------------------------------------------------------------
    // Accumulate
    // ------------------------------------------------------------------------

    // The first beat of a pass loads the sum, so the clear selects after the
    // adder and the wide fan-out of first_sum stays off the carry path.
    logic [39:0] acc_i_next;
    logic [39:0] acc_q_next;

    assign acc_i_next = prefix_add(acc_i, 40'($signed(sum_i)));
    assign acc_q_next = prefix_add(acc_q, 40'($signed(sum_q)));

    always_ff @(posedge gated_clk) begin
        if (valid_sum) begin
            acc_i <= first_sum ? 40'($signed(sum_i)) : acc_i_next;
            acc_q <= first_sum ? 40'($signed(sum_q)) : acc_q_next;
        end
    end

endmodule
