// ----------------------------------------------------------------------------
// cpm_fma.sv
// FP32 fused multiply-add, five-stage pipeline
// ----------------------------------------------------------------------------

// WITH_VALID = 0 leaves out the valid pipeline, for an instance whose parent
// times the result by its own count and never reads out_valid.
module cpm_fma #(
    parameter bit WITH_VALID = 1'b1
) (
    input  logic        clk,
    input  logic        rst,
    input  logic        in_valid,
    input  logic [31:0] a,
    input  logic [31:0] b,
    input  logic [31:0] c,
    output logic        out_valid,
    output logic [31:0] result
);

    localparam int LATENCY = 5;

    logic [LATENCY-1:0] valid_pipe;

    // Result kinds decided at unpack
    localparam logic [1:0] KIND_NORMAL = 2'd0;
    localparam logic [1:0] KIND_NAN    = 2'd1;
    localparam logic [1:0] KIND_INF    = 2'd2;
    localparam logic [1:0] KIND_ZERO   = 2'd3;

    // Sign-extension constant of the 13 Booth rows: minus the sum of 2^(2i+25), modulo 2^48
    localparam logic [47:0] BOOTH_CONSTANT = 48'h5555_5600_0000;

    // ------------------------------------------------------------------------
    // Stage 1: unpack, Booth rows, first four compressor levels
    // ------------------------------------------------------------------------

    logic [7:0]  a_exp;
    logic [7:0]  b_exp;
    logic [7:0]  c_exp;
    logic        a_zero;
    logic        b_zero;
    logic        c_zero;
    logic        a_nan;
    logic        b_nan;
    logic        c_nan;
    logic        a_inf;
    logic        b_inf;
    logic        c_inf;
    logic        product_sign;
    logic        product_zero;
    logic        product_inf;
    logic        invalid;
    logic [1:0]  kind;
    logic        special_sign;

    assign a_exp  = a[30:23];
    assign b_exp  = b[30:23];
    assign c_exp  = c[30:23];
    assign a_zero = (a_exp == 8'd0);
    assign b_zero = (b_exp == 8'd0);
    assign c_zero = (c_exp == 8'd0);
    assign a_nan  = (a_exp == 8'hFF) && (a[22:0] != 23'd0);
    assign b_nan  = (b_exp == 8'hFF) && (b[22:0] != 23'd0);
    assign c_nan  = (c_exp == 8'hFF) && (c[22:0] != 23'd0);
    assign a_inf  = (a_exp == 8'hFF) && (a[22:0] == 23'd0);
    assign b_inf  = (b_exp == 8'hFF) && (b[22:0] == 23'd0);
    assign c_inf  = (c_exp == 8'hFF) && (c[22:0] == 23'd0);

    assign product_sign = a[31] ^ b[31];
    assign product_zero = a_zero || b_zero;
    assign product_inf  = a_inf || b_inf;

    assign invalid = a_nan || b_nan || c_nan
                  || (a_inf && b_zero) || (b_inf && a_zero)
                  || (product_inf && c_inf && (c[31] != product_sign));

    // Special results
    always_comb begin
        kind         = KIND_NORMAL;
        special_sign = 1'b0;
        if (invalid) begin
            kind = KIND_NAN;
        end else if (product_inf) begin
            kind         = KIND_INF;
            special_sign = product_sign;
        end else if (c_inf) begin
            kind         = KIND_INF;
            special_sign = c[31];
        end else if (product_zero && c_zero) begin
            kind         = KIND_ZERO;
            special_sign = product_sign & c[31];
        end
    end

    // Product exponent, finished in stage 2 to keep this stage to the multiplier
    logic [8:0] product_exp;

    assign product_exp = {1'b0, a_exp} + {1'b0, b_exp};

    // Booth radix-4 rows. A negative row is the ones' complement with its sign bit inverted;
    // its +1 goes into the fix row, next to the sign-extension constant.
    logic [23:0]       a_significand;
    logic [23:0]       b_significand;
    logic [26:0]       b_extended;
    logic [12:0][47:0] booth_row;
    logic [47:0]       booth_fix;

    assign a_significand = {1'b1, a[22:0]};
    assign b_significand = {1'b1, b[22:0]};
    assign b_extended    = {2'b00, b_significand, 1'b0};

    always_comb begin
        booth_fix = BOOTH_CONSTANT;
        for (int i = 0; i < 13; i++) begin
            logic        digit_one;
            logic        digit_two;
            logic        digit_negative;
            logic [24:0] magnitude;
            logic [25:0] row;
            digit_one = b_extended[2*i+1] ^ b_extended[2*i];
            digit_two = (b_extended[2*i+2] & ~b_extended[2*i+1] & ~b_extended[2*i])
                      | (~b_extended[2*i+2] & b_extended[2*i+1] & b_extended[2*i]);
            digit_negative = b_extended[2*i+2];
            magnitude = ({1'b0, a_significand} & {25{digit_one}})
                      | ({a_significand, 1'b0} & {25{digit_two}});
            row          = {~digit_negative, magnitude ^ {25{digit_negative}}};
            booth_row[i] = 48'(row) << (2 * i);
            booth_fix[2*i] = digit_negative;
        end
    end

    // Carry-save levels 14 -> 10 -> 7 -> 5 -> 4
    function automatic logic [47:0] csa_sum(input logic [47:0] x, input logic [47:0] y, input logic [47:0] z);
        return x ^ y ^ z;
    endfunction

    function automatic logic [47:0] csa_carry(input logic [47:0] x, input logic [47:0] y, input logic [47:0] z);
        return {((x[46:0] & y[46:0]) | (x[46:0] & z[46:0]) | (y[46:0] & z[46:0])), 1'b0};
    endfunction

    logic [9:0][47:0] level1;
    logic [6:0][47:0] level2;
    logic [4:0][47:0] level3;
    logic [3:0][47:0] level4;

    always_comb begin
        for (int i = 0; i < 4; i++) begin
            level1[2*i]   = csa_sum(booth_row[3*i], booth_row[3*i+1], booth_row[3*i+2]);
            level1[2*i+1] = csa_carry(booth_row[3*i], booth_row[3*i+1], booth_row[3*i+2]);
        end
        level1[8] = booth_row[12];
        level1[9] = booth_fix;

        for (int i = 0; i < 3; i++) begin
            level2[2*i]   = csa_sum(level1[3*i], level1[3*i+1], level1[3*i+2]);
            level2[2*i+1] = csa_carry(level1[3*i], level1[3*i+1], level1[3*i+2]);
        end
        level2[6] = level1[9];

        for (int i = 0; i < 2; i++) begin
            level3[2*i]   = csa_sum(level2[3*i], level2[3*i+1], level2[3*i+2]);
            level3[2*i+1] = csa_carry(level2[3*i], level2[3*i+1], level2[3*i+2]);
        end
        level3[4] = level2[6];

        level4[0] = csa_sum(level3[0], level3[1], level3[2]);
        level4[1] = csa_carry(level3[0], level3[1], level3[2]);
        level4[2] = level3[3];
        level4[3] = level3[4];
    end

    // Stage 1 registers
    logic [3:0][47:0]        s1_rows;
    logic [23:0]             s1_c_significand;
    logic [8:0]              s1_product_exp;
    logic [7:0]              s1_c_exp;
    logic                    s1_product_zero;
    logic                    s1_c_zero;
    logic                    s1_product_sign;
    logic                    s1_c_sign;
    logic [1:0]              s1_kind;
    logic                    s1_special_sign;

    always_ff @(posedge clk) begin
        s1_rows          <= level4;
        s1_c_significand <= c_zero ? 24'd0 : {1'b1, c[22:0]};
        s1_product_exp   <= product_exp;
        s1_c_exp         <= c_exp;
        s1_product_zero  <= product_zero;
        s1_c_zero        <= c_zero;
        s1_product_sign  <= product_sign;
        s1_c_sign        <= c[31];
        s1_kind          <= kind;
        s1_special_sign  <= special_sign;
    end

    // ------------------------------------------------------------------------
    // Stage 2: product carry-propagate add, addend alignment
    // ------------------------------------------------------------------------

    logic [47:0] level5_sum;
    logic [47:0] level5_carry;
    logic [47:0] level6_sum;
    logic [47:0] level6_carry;
    logic [47:0] product;

    assign level5_sum   = csa_sum(s1_rows[0], s1_rows[1], s1_rows[2]);
    assign level5_carry = csa_carry(s1_rows[0], s1_rows[1], s1_rows[2]);
    assign level6_sum   = csa_sum(level5_sum, level5_carry, s1_rows[3]);
    assign level6_carry = csa_carry(level5_sum, level5_carry, s1_rows[3]);
    assign product      = level6_sum + level6_carry;

    // Addend alignment: the addend starts at window bits 73:50 and moves right by shift.
    // A zero product forces shift 0 so that the addend passes through the normal path unchanged.
    logic signed [10:0] shift_raw;
    logic [6:0]         shift_amount;
    logic               addend_on_top;
    logic signed [10:0] exp_base;

    assign shift_raw = $signed({2'd0, s1_product_exp}) - $signed({3'd0, s1_c_exp}) - 11'sd100;

    always_comb begin
        if (s1_product_zero || shift_raw < 0) begin
            shift_amount = 7'd0;
        end else if (shift_raw > 11'sd74) begin
            shift_amount = 7'd74;
        end else begin
            shift_amount = shift_raw[6:0];
        end
    end

    // When the addend sits at the window top the product is under a quarter of its ulp,
    // so only its presence matters and the exponent is taken from the addend.
    assign addend_on_top = s1_product_zero || (!s1_c_zero && shift_raw < 0);
    assign exp_base = addend_on_top ? $signed({3'd0, s1_c_exp}) - 11'sd73
                                    : $signed({2'd0, s1_product_exp}) - 11'sd173;

    logic [97:0] addend_shifted;
    logic        addend_sticky;

    assign addend_shifted = {s1_c_significand, 74'd0} >> shift_amount;
    assign addend_sticky  = (addend_shifted[23:0] != 24'd0);

    // Stage 2 registers
    logic [47:0]        s2_product;
    logic [73:0]        s2_addend;
    logic               s2_sticky;
    logic signed [10:0] s2_exp_base;
    logic               s2_product_sign;
    logic               s2_c_sign;
    logic [1:0]         s2_kind;
    logic               s2_special_sign;

    always_ff @(posedge clk) begin
        s2_product      <= product;
        s2_addend       <= addend_shifted[97:24];
        s2_sticky       <= addend_sticky;
        s2_exp_base     <= exp_base;
        s2_product_sign <= s1_product_sign;
        s2_c_sign       <= s1_c_sign;
        s2_kind         <= s1_kind;
        s2_special_sign <= s1_special_sign;
    end

    // ------------------------------------------------------------------------
    // Stage 3: magnitude of product plus addend
    // ------------------------------------------------------------------------

    // Addend bits shifted below the window count as a nonzero fraction when sticky is set.
    // Product minus addend then loses one from its integer part, while addend minus
    // product keeps the same fraction and needs no correction.
    logic        subtract;
    logic [74:0] product_wide;
    logic [74:0] addend_wide;
    logic [74:0] forward_sum;
    logic [74:0] reverse_difference;
    logic        negative;
    logic [74:0] magnitude_sum;
    logic        result_sign;

    assign subtract           = s2_product_sign ^ s2_c_sign;
    assign product_wide       = {27'd0, s2_product};
    assign addend_wide        = {1'b0, s2_addend};
    assign forward_sum        = product_wide + (addend_wide ^ {75{subtract}}) + {74'd0, subtract & ~s2_sticky};
    assign reverse_difference = addend_wide - product_wide;
    assign negative           = subtract & forward_sum[74];
    assign magnitude_sum      = negative ? reverse_difference : forward_sum;
    assign result_sign        = negative ? s2_c_sign : s2_product_sign;

    // Stage 3 registers
    logic [74:0]        s3_magnitude;
    logic               s3_sticky;
    logic               s3_sign;
    logic signed [10:0] s3_exp_base;
    logic [1:0]         s3_kind;
    logic               s3_special_sign;

    always_ff @(posedge clk) begin
        s3_magnitude    <= magnitude_sum;
        s3_sticky       <= s2_sticky;
        s3_sign         <= result_sign;
        s3_exp_base     <= s2_exp_base;
        s3_kind         <= s2_kind;
        s3_special_sign <= s2_special_sign;
    end

    // ------------------------------------------------------------------------
    // Stage 4: leading-zero count and normalize
    // ------------------------------------------------------------------------

    logic [127:0]      count_input;
    logic [63:0]       count_valid1;
    logic [63:0][0:0]  count1;
    logic [31:0]       count_valid2;
    logic [31:0][1:0]  count2;
    logic [15:0]       count_valid3;
    logic [15:0][2:0]  count3;
    logic [7:0]        count_valid4;
    logic [7:0][3:0]   count4;
    logic [3:0]        count_valid5;
    logic [3:0][4:0]   count5;
    logic [1:0]        count_valid6;
    logic [1:0][5:0]   count6;
    logic [6:0]        leading_zeros;
    logic              magnitude_zero;

    assign count_input = {s3_magnitude, 53'd0};

    // Leading-zero tree
    always_comb begin
        for (int i = 0; i < 64; i++) begin
            count_valid1[i] = count_input[2*i+1] | count_input[2*i];
            count1[i]       = ~count_input[2*i+1];
        end
        for (int i = 0; i < 32; i++) begin
            count_valid2[i] = count_valid1[2*i+1] | count_valid1[2*i];
            count2[i]       = count_valid1[2*i+1] ? {1'b0, count1[2*i+1]} : {1'b1, count1[2*i]};
        end
        for (int i = 0; i < 16; i++) begin
            count_valid3[i] = count_valid2[2*i+1] | count_valid2[2*i];
            count3[i]       = count_valid2[2*i+1] ? {1'b0, count2[2*i+1]} : {1'b1, count2[2*i]};
        end
        for (int i = 0; i < 8; i++) begin
            count_valid4[i] = count_valid3[2*i+1] | count_valid3[2*i];
            count4[i]       = count_valid3[2*i+1] ? {1'b0, count3[2*i+1]} : {1'b1, count3[2*i]};
        end
        for (int i = 0; i < 4; i++) begin
            count_valid5[i] = count_valid4[2*i+1] | count_valid4[2*i];
            count5[i]       = count_valid4[2*i+1] ? {1'b0, count4[2*i+1]} : {1'b1, count4[2*i]};
        end
        for (int i = 0; i < 2; i++) begin
            count_valid6[i] = count_valid5[2*i+1] | count_valid5[2*i];
            count6[i]       = count_valid5[2*i+1] ? {1'b0, count5[2*i+1]} : {1'b1, count5[2*i]};
        end
        leading_zeros  = count_valid6[1] ? {1'b0, count6[1]} : {1'b1, count6[0]};
        magnitude_zero = ~(count_valid6[1] | count_valid6[0]);
    end

    logic [74:0]        normalized;
    logic signed [10:0] exp_normalized;

    assign normalized     = s3_magnitude << leading_zeros;
    assign exp_normalized = s3_exp_base + 11'sd74 - $signed({4'd0, leading_zeros});

    // Stage 4 registers: 24 result bits and the guard bit, then sticky
    logic [24:0]        s4_mantissa;
    logic               s4_sticky;
    logic signed [10:0] s4_exp;
    logic               s4_sign;
    logic               s4_zero;
    logic [1:0]         s4_kind;
    logic               s4_special_sign;

    always_ff @(posedge clk) begin
        s4_mantissa     <= normalized[74:50];
        s4_sticky       <= s3_sticky || (normalized[49:0] != 50'd0);
        s4_exp          <= exp_normalized;
        s4_sign         <= s3_sign;
        s4_zero         <= magnitude_zero;
        s4_kind         <= s3_kind;
        s4_special_sign <= s3_special_sign;
    end

    // ------------------------------------------------------------------------
    // Stage 5: round to nearest even, flush, pack
    // ------------------------------------------------------------------------

    logic               round_up;
    logic [24:0]        rounded;
    logic signed [10:0] exp_rounded;
    logic [31:0]        packed_result;

    assign round_up    = s4_mantissa[0] & (s4_sticky | s4_mantissa[1]);
    assign rounded     = {1'b0, s4_mantissa[24:1]} + {24'd0, round_up};
    assign exp_rounded = s4_exp + $signed({10'd0, rounded[24]});

    always_comb begin
        case (s4_kind)
            KIND_NAN:  packed_result = 32'h7FC0_0000;
            KIND_INF:  packed_result = {s4_special_sign, 8'hFF, 23'd0};
            KIND_ZERO: packed_result = {s4_special_sign, 31'd0};
            default: begin
                // Exact cancellation gives +0
                if (s4_zero) begin
                    packed_result = 32'd0;
                end else if (exp_rounded > 11'sd254) begin
                    packed_result = {s4_sign, 8'hFF, 23'd0};
                end else if (exp_rounded < 11'sd1) begin
                    packed_result = {s4_sign, 31'd0};
                end else begin
                    packed_result = {s4_sign, exp_rounded[7:0], rounded[24] ? 23'd0 : rounded[22:0]};
                end
            end
        endcase
    end

    if (WITH_VALID) begin : g_valid
        always_ff @(posedge clk) begin
            if (rst) begin
                valid_pipe <= '0;
            end else begin
                valid_pipe <= {valid_pipe[LATENCY-2:0], in_valid};
            end
        end
    end else begin : g_no_valid
        assign valid_pipe = '0;
    end

    assign out_valid = valid_pipe[LATENCY-1];

    always_ff @(posedge clk) begin
        result <= packed_result;
    end

endmodule
