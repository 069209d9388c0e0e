// ----------------------------------------------------------------------------
// cpm_refit_convert.sv
// 40-bit correlation to FP32, scaled by 2^-32
// ----------------------------------------------------------------------------

module cpm_refit_convert (
    input  logic        clk,
    input  logic [39:0] value,
    output logic [31:0] result
);

    // ------------------------------------------------------------------------
    // Stages 1 and 2: magnitude, negated in two 20-bit halves
    // ------------------------------------------------------------------------

    // The low half of ~v + 1 carries into the high half only when the low half of v is zero
    logic        s1_sign;
    logic [19:0] s1_low;
    logic [19:0] s1_high;
    logic        s1_carry;
    logic        s2_sign;
    logic [39:0] s2_magnitude;

    always_ff @(posedge clk) begin
        s1_sign  <= value[39];
        s1_low   <= value[39] ? (~value[19:0] + 20'd1) : value[19:0];
        s1_high  <= value[39] ? ~value[39:20] : value[39:20];
        s1_carry <= value[39] && (value[19:0] == 20'd0);

        s2_sign      <= s1_sign;
        s2_magnitude <= {s1_high + {19'd0, s1_carry}, s1_low};
    end

    // ------------------------------------------------------------------------
    // Stage 3: normalize
    // ------------------------------------------------------------------------

    logic [5:0] leading_zeros;
    logic       magnitude_zero;

    always_comb begin
        leading_zeros  = 6'd0;
        magnitude_zero = 1'b1;
        for (int i = 0; i < 40; i++) begin
            if (s2_magnitude[i]) begin
                leading_zeros  = 6'(39 - i);
                magnitude_zero = 1'b0;
            end
        end
    end

    logic        s3_sign;
    logic        s3_zero;
    logic [5:0]  s3_leading_zeros;
    logic [39:0] s3_normalized;

    always_ff @(posedge clk) begin
        s3_sign          <= s2_sign;
        s3_zero          <= magnitude_zero;
        s3_leading_zeros <= leading_zeros;
        s3_normalized    <= s2_magnitude << leading_zeros;
    end

    // ------------------------------------------------------------------------
    // Stage 4: round to nearest even and pack
    // ------------------------------------------------------------------------

    // The largest magnitude is 2^39, so the biased exponent never passes 134
    logic        round_up;
    logic [24:0] rounded;
    logic [7:0]  exponent;

    assign round_up = s3_normalized[15] & ((s3_normalized[14:0] != 15'd0) | s3_normalized[16]);
    assign rounded  = {1'b0, s3_normalized[39:16]} + {24'd0, round_up};
    assign exponent = 8'd134 - {2'd0, s3_leading_zeros} + {7'd0, rounded[24]};

    always_ff @(posedge clk) begin
        result <= s3_zero ? 32'd0 : {s3_sign, exponent, rounded[24] ? 23'd0 : rounded[22:0]};
    end

endmodule
