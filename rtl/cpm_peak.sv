// ----------------------------------------------------------------------------
// cpm_peak.sv
// Path metric, argmax over delays and path list
// ----------------------------------------------------------------------------

module cpm_peak #(
    parameter int LANES = 4
) (
    input  logic                   clk,
    input  logic                   rst,
    input  logic                   scan_en,

    input  logic                   station_start,
    input  logic [31:0]            threshold,

    input  logic                   result_valid,
    input  logic                   result_final,
    input  logic [6:0]             result_base,
    input  logic [LANES-1:0][39:0] result_i,
    input  logic [LANES-1:0][39:0] result_q,

    output logic                   pick_valid,
    output logic                   pick_accept,

    output logic [2:0]             path_count,
    output logic [3:0][5:0]        path_delay,
    output logic [3:0][39:0]       path_corr_i,
    output logic [3:0][39:0]       path_corr_q
);

    // ------------------------------------------------------------------------
    // Prefix adder
    // ------------------------------------------------------------------------

    function automatic logic [79:0] prefix_add(input logic [79:0] a, input logic [79:0] b);
        logic [79:0] generate_bits;
        logic [79:0] propagate_bits;
        logic [79:0] generate_next;
        logic [79:0] propagate_next;
        generate_bits = a & b;
        propagate_bits = a ^ b;
        for (int span = 1; span < 80; span = span * 2) begin
            generate_next = generate_bits;
            propagate_next = propagate_bits;
            for (int bit_index = span; bit_index < 80; bit_index++) begin
                generate_next[bit_index] = generate_bits[bit_index]
                    | (propagate_bits[bit_index] & generate_bits[bit_index - span]);
                propagate_next[bit_index] = propagate_bits[bit_index] & propagate_bits[bit_index - span];
            end
            generate_bits = generate_next;
            propagate_bits = propagate_next;
        end
        return a ^ b ^ {generate_bits[78:0], 1'b0};
    endfunction

    // ------------------------------------------------------------------------
    // Clock gate
    // ------------------------------------------------------------------------

    logic gated_clk;
    logic running;
    logic select_valid;
    logic multiply_valid;
    logic square_valid;
    logic compare_valid;
    logic pick_stage;

    cpm_clock_gate peak_gate (
        .clk        (clk),
        .enable     (rst | station_start | result_valid | running | select_valid | multiply_valid
                     | square_valid | pick_stage | pick_valid),
        .test_enable(scan_en),
        .gated_clk  (gated_clk)
    );

    // ------------------------------------------------------------------------
    // Pass buffer
    // ------------------------------------------------------------------------

    logic [LANES-1:0][39:0] buffer_i;
    logic [LANES-1:0][39:0] buffer_q;
    logic [6:0]             buffer_base;
    logic                   buffer_final;

    always_ff @(posedge gated_clk) begin
        if (result_valid) begin
            buffer_i <= result_i;
            buffer_q <= result_q;
            buffer_base <= result_base;
            buffer_final <= result_final;
        end
    end

    // ------------------------------------------------------------------------
    // Squaring sequence
    // ------------------------------------------------------------------------

    // Each lane takes six steps through one 20 x 20 multiplier: the high half
    // squared, the cross product and the low half squared, for I then Q.
    logic [2:0] lane_index;
    logic [2:0] step;

    always_ff @(posedge gated_clk) begin
        if (rst) begin
            running <= 1'b0;
        end else if (result_valid) begin
            running <= 1'b1;
        end else if (running && step == 3'd5 && lane_index == 3'(LANES - 1)) begin
            running <= 1'b0;
        end
    end

    always_ff @(posedge gated_clk) begin
        if (result_valid) begin
            lane_index <= 3'd0;
            step <= 3'd0;
        end else if (running) begin
            if (step == 3'd5) begin
                step <= 3'd0;
                lane_index <= lane_index + 3'd1;
            end else begin
                step <= step + 3'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Operand magnitude
    // ------------------------------------------------------------------------

    logic [39:0] operand;
    logic [39:0] select_magnitude;
    logic [1:0]  select_piece;
    logic        select_first;
    logic        select_last;
    logic        select_pick;
    logic [2:0]  select_lane;

    assign operand = step >= 3'd3 ? buffer_q[lane_index] : buffer_i[lane_index];

    always_ff @(posedge gated_clk) begin
        if (rst) begin
            select_valid <= 1'b0;
        end else begin
            select_valid <= running;
        end
    end

    always_ff @(posedge gated_clk) begin
        select_magnitude <= operand[39] ? 40'd0 - operand : operand;
        select_piece <= step >= 3'd3 ? 2'(step - 3'd3) : step[1:0];
        select_first <= step == 3'd0;
        select_last <= step == 3'd5;
        select_pick <= buffer_final && step == 3'd5 && lane_index == 3'(LANES - 1);
        select_lane <= lane_index;
    end

    // ------------------------------------------------------------------------
    // Multiply
    // ------------------------------------------------------------------------

    // Unsigned 20 x 20 product as a sum and a carry row, from an AND array and
    // a Wallace tree. The rows are never negative, so the two rows add up to
    // the exact product without a wrap.
    function automatic logic [79:0] product_rows(input logic [19:0] x, input logic [19:0] y);
        logic [39:0] rows [20];
        logic [39:0] reduced [20];
        int row_count;
        int next_count;
        for (int bit_index = 0; bit_index < 20; bit_index++) begin
            rows[bit_index] = y[bit_index] ? 40'(x) << bit_index : 40'd0;
        end
        row_count = 20;
        for (int level = 0; level < 7; level++) begin
            next_count = 0;
            for (int group = 0; group < row_count / 3; group++) begin
                reduced[next_count] = rows[3 * group] ^ rows[3 * group + 1] ^ rows[3 * group + 2];
                reduced[next_count + 1] = {(rows[3 * group][38:0] & rows[3 * group + 1][38:0])
                                     | (rows[3 * group][38:0] & rows[3 * group + 2][38:0])
                                     | (rows[3 * group + 1][38:0] & rows[3 * group + 2][38:0]), 1'b0};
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

    logic [19:0] magnitude_high;
    logic [19:0] magnitude_low;
    logic [19:0] factor_x;
    logic [19:0] factor_y;
    logic [79:0] multiply_rows;
    logic [6:0]  multiply_shift;
    logic        multiply_first;
    logic        multiply_last;
    logic        multiply_pick;
    logic [2:0]  multiply_lane;

    assign magnitude_high = select_magnitude[39:20];
    assign magnitude_low = select_magnitude[19:0];
    assign factor_x = select_piece == 2'd2 ? magnitude_low : magnitude_high;
    assign factor_y = select_piece == 2'd0 ? magnitude_high : magnitude_low;

    always_ff @(posedge gated_clk) begin
        if (rst) begin
            multiply_valid <= 1'b0;
        end else begin
            multiply_valid <= select_valid;
        end
    end

    // The cross product sits at 2^21 because it counts twice.
    always_ff @(posedge gated_clk) begin
        multiply_rows <= product_rows(factor_x, factor_y);
        case (select_piece)
            2'd0:    multiply_shift <= 7'd40;
            2'd1:    multiply_shift <= 7'd21;
            default: multiply_shift <= 7'd0;
        endcase
        multiply_first <= select_first;
        multiply_last <= select_last;
        multiply_pick <= select_pick;
        multiply_lane <= select_lane;
    end

    // ------------------------------------------------------------------------
    // Square accumulate
    // ------------------------------------------------------------------------

    logic [79:0] square;
    logic [79:0] square_base;
    logic [79:0] addend_high;
    logic [79:0] addend_low;
    logic [79:0] carry_save_sum;
    logic [79:0] carry_save_carry;
    logic        square_last;
    logic        square_pick;
    logic [2:0]  square_lane;

    assign square_base = multiply_first ? 80'd0 : square;
    assign addend_high = 80'(multiply_rows[79:40]) << multiply_shift;
    assign addend_low = 80'(multiply_rows[39:0]) << multiply_shift;
    assign carry_save_sum = square_base ^ addend_high ^ addend_low;
    assign carry_save_carry = {(square_base[78:0] & addend_high[78:0])
                               | (square_base[78:0] & addend_low[78:0])
                               | (addend_high[78:0] & addend_low[78:0]), 1'b0};

    always_ff @(posedge gated_clk) begin
        if (rst) begin
            square_valid <= 1'b0;
        end else begin
            square_valid <= multiply_valid;
        end
    end

    always_ff @(posedge gated_clk) begin
        if (multiply_valid) begin
            square <= prefix_add(carry_save_sum, carry_save_carry);
        end
        square_last <= multiply_last;
        square_pick <= multiply_pick;
        square_lane <= multiply_lane;
    end

    // ------------------------------------------------------------------------
    // Argmax and chosen correlations
    // ------------------------------------------------------------------------

    logic [2:0]  compare_lane;
    logic        compare_pick;
    logic [31:0] compare_metric;
    logic [6:0]  compare_delay;
    logic        compare_in_range;
    logic [3:0]  compare_chosen;
    logic        best_valid;
    logic [31:0] best_metric;
    logic [5:0]  best_delay;
    logic [39:0] best_corr_i;
    logic [39:0] best_corr_q;

    // The finished square is visible for one cycle only, because the next
    // lane's first step overwrites it.
    assign compare_valid = square_valid & square_last;
    assign compare_lane = square_lane;
    assign compare_pick = square_pick;

    // Delays past 63 come from lanes that stayed gated, so they are masked here.
    assign compare_metric = square[79:48];
    assign compare_delay = buffer_base + 7'(compare_lane);
    assign compare_in_range = compare_delay <= 7'd63;

    for (genvar path = 0; path < 4; path++) begin : chosen_match
        assign compare_chosen[path] = compare_in_range && 3'(path) < path_count
                                      && path_delay[path] == compare_delay[5:0];
    end

    always_ff @(posedge gated_clk) begin
        if (rst) begin
            best_valid <= 1'b0;
        end else if (station_start || pick_stage) begin
            best_valid <= 1'b0;
        end else if (compare_valid && compare_in_range && compare_chosen == 4'd0
                     && (!best_valid || compare_metric > best_metric)) begin
            best_valid <= 1'b1;
        end
    end

    always_ff @(posedge gated_clk) begin
        if (compare_valid && compare_in_range && compare_chosen == 4'd0
            && (!best_valid || compare_metric > best_metric)) begin
            best_metric <= compare_metric;
            best_delay <= compare_delay[5:0];
            best_corr_i <= buffer_i[compare_lane];
            best_corr_q <= buffer_q[compare_lane];
        end
    end

    // ------------------------------------------------------------------------
    // Pick and path list
    // ------------------------------------------------------------------------

    logic accept;

    assign accept = best_metric >= threshold;

    always_ff @(posedge gated_clk) begin
        if (rst) begin
            pick_stage <= 1'b0;
            pick_valid <= 1'b0;
        end else begin
            pick_stage <= compare_valid & compare_pick;
            pick_valid <= pick_stage;
        end
    end

    always_ff @(posedge gated_clk) begin
        if (pick_stage) begin
            pick_accept <= accept;
        end
    end

    always_ff @(posedge gated_clk) begin
        if (rst || station_start) begin
            path_count <= 3'd0;
        end else if (pick_stage && accept && path_count != 3'd4) begin
            path_count <= path_count + 3'd1;
        end
    end

    for (genvar path = 0; path < 4; path++) begin : path_store
        always_ff @(posedge gated_clk) begin
            if (pick_stage && accept && path_count == 3'(path)) begin
                path_delay[path] <= best_delay;
                path_corr_i[path] <= best_corr_i;
                path_corr_q[path] <= best_corr_q;
            end else if (compare_valid && compare_chosen[path]) begin
                path_corr_i[path] <= buffer_i[compare_lane];
                path_corr_q[path] <= buffer_q[compare_lane];
            end
        end
    end

endmodule
