// ----------------------------------------------------------------------------
// cpm_kalman_round.sv
// FP32 rint, floor and truncation to integer
// ----------------------------------------------------------------------------

module cpm_kalman_round (
    input  logic [31:0] value,
    input  logic        floor_mode,
    output logic [31:0] integral,
    output logic [31:0] whole
);

    logic [7:0]  exponent;
    logic        sign;
    logic [23:0] significand;

    assign exponent    = value[30:23];
    assign sign        = value[31];
    assign significand = {1'b1, value[22:0]};

    // ------------------------------------------------------------------------
    // Round to an integral value
    // ------------------------------------------------------------------------

    // For 127 <= exponent < 150 the fraction bits below 2^0 sit at [fraction_bits-1:0];
    // clearing them and adding one integer step in the encoded field carries into the exponent.
    logic [4:0]  fraction_bits;
    logic [30:0] fraction_mask;
    logic        half;
    logic        below_half;
    logic        integer_lsb;
    logic        round_up;
    logic [30:0] step;

    assign fraction_bits = 5'(8'd150 - exponent);
    assign fraction_mask = (31'd1 << fraction_bits) - 31'd1;
    assign half          = significand[fraction_bits - 5'd1];
    assign below_half    = ((value[30:0] & (fraction_mask >> 1)) != 31'd0);
    assign integer_lsb   = significand[fraction_bits];
    assign step          = 31'd1 << fraction_bits;

    always_comb begin
        if (floor_mode) begin
            round_up = sign && ((value[30:0] & fraction_mask) != 31'd0);
        end else begin
            round_up = half && (below_half || integer_lsb);
        end
    end

    always_comb begin
        if (exponent == 8'hFF) begin
            integral = (value[22:0] != 23'd0) ? 32'h7FC0_0000 : value;
        end else if (exponent == 8'd0) begin
            integral = {sign, 31'd0};
        end else if (exponent >= 8'd150) begin
            integral = value;
        end else if (exponent >= 8'd127) begin
            integral = {sign, (value[30:0] & ~fraction_mask) + (round_up ? step : 31'd0)};
        end else begin
            // Below one: 0.5 < |x| rounds to one, ties go to zero, floor takes negatives to -1
            if (floor_mode ? sign : (exponent == 8'd126 && value[22:0] != 23'd0)) begin
                integral = {sign, 31'h3F80_0000};
            end else begin
                integral = {sign, 31'd0};
            end
        end
    end

    // ------------------------------------------------------------------------
    // Truncation to an integer modulo 2^32
    // ------------------------------------------------------------------------

    logic [31:0] magnitude;

    always_comb begin
        if (exponent == 8'hFF || exponent < 8'd127) begin
            magnitude = 32'd0;
        end else if (exponent < 8'd150) begin
            magnitude = {8'd0, significand >> (8'd150 - exponent)};
        end else if (exponent < 8'd182) begin
            magnitude = {8'd0, significand} << (exponent - 8'd150);
        end else begin
            magnitude = 32'd0;
        end
    end

    assign whole = sign ? -magnitude : magnitude;

endmodule
