// ----------------------------------------------------------------------------
// cpm_refit_seed.sv
// Reciprocal seed from the 16-entry table
// ----------------------------------------------------------------------------

module cpm_refit_seed (
    input  logic [31:0] value,
    output logic [31:0] seed
);

    logic [31:0] table_value;
    logic [7:0]  exponent;
    logic [8:0]  seed_exponent;

    cpm_recip_seed_rom rom (
        .index(value[22:19]),
        .value(table_value)
    );

    assign exponent      = value[30:23];
    assign seed_exponent = 9'd253 - {1'b0, exponent};

    always_comb begin
        if (exponent == 8'd0) begin
            seed = {value[31], 8'hFF, 23'd0};
        end else if (exponent == 8'hFF) begin
            seed = (value[22:0] != 23'd0) ? 32'h7FC0_0000 : {value[31], 31'd0};
        end else if (seed_exponent[8] || seed_exponent == 9'd0) begin
            seed = {value[31], 31'd0};
        end else begin
            seed = {value[31], seed_exponent[7:0], table_value[22:0]};
        end
    end

endmodule
