// ----------------------------------------------------------------------------
// cpm_cordic.sv
// First-path phase by CORDIC, referred to the band centre
// ----------------------------------------------------------------------------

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

    localparam int          ITERATIONS  = 18;
    localparam logic [15:0] CENTRE_STEP = 16'd8160;

    typedef enum logic [2:0] {
        IDLE,
        ALIGN,
        LOAD,
        ROTATE,
        FINISH
    } state_t;

    state_t      state;
    logic [4:0]  iteration;
    logic [31:0] operand_re;
    logic [31:0] operand_im;
    logic [5:0]  operand_delay;

    // Magnitudes carry 27 bits because the CORDIC gain lifts a full-scale 45 degree input past 2^25
    logic signed [26:0] x;
    logic signed [26:0] y;
    logic [19:0]        angle;

    // ------------------------------------------------------------------------
    // Operands on a common exponent
    // ------------------------------------------------------------------------

    function automatic logic [23:0] aligned(input logic [31:0] value, input logic [7:0] exponent_max);
        logic [23:0] mantissa;
        logic [7:0]  shift;
        mantissa = (value[30:23] != 8'd0) ? {1'b1, value[22:0]} : 24'd0;
        shift    = exponent_max - value[30:23];
        return (shift < 8'd24) ? (mantissa >> shift) : 24'd0;
    endfunction

    logic [7:0]  exponent_max;
    logic [23:0] magnitude_re;
    logic [23:0] magnitude_im;
    logic        sign_re;
    logic        sign_im;

    assign exponent_max = (operand_re[30:23] > operand_im[30:23]) ? operand_re[30:23] : operand_im[30:23];

    // A negative X turns the vector by half a cycle. X then starts from its magnitude,
    // and Y from its magnitude with the sign of the turned vector.
    logic half_turn;

    assign half_turn = sign_re && (magnitude_re != 24'd0);

    // ------------------------------------------------------------------------
    // Rotation step
    // ------------------------------------------------------------------------

    logic [19:0]        arctangent;
    logic signed [26:0] x_shifted;
    logic signed [26:0] y_shifted;

    cpm_atan_rom atan (
        .index(iteration),
        .value(arctangent)
    );

    assign x_shifted = x >>> iteration;
    assign y_shifted = y >>> iteration;

    // ------------------------------------------------------------------------
    // Sequencer
    // ------------------------------------------------------------------------

    // Angle in units of 2^-20 cycle, rounded to 16 bits
    logic [15:0] rounded;

    assign rounded = 16'((angle + 20'd8) >> 4);

    always_ff @(posedge clk) begin
        if (rst) begin
            state <= IDLE;
            done  <= 1'b0;
        end else begin
            done <= 1'b0;
            case (state)
                IDLE: begin
                    if (start) begin
                        state <= ALIGN;
                    end
                end
                ALIGN: begin
                    state <= LOAD;
                end
                LOAD: begin
                    state <= ROTATE;
                end
                ROTATE: begin
                    if (iteration == 5'(ITERATIONS - 1)) begin
                        state <= FINISH;
                    end
                end
                default: begin
                    done  <= 1'b1;
                    state <= IDLE;
                end
            endcase
        end
    end

    always_ff @(posedge clk) begin
        case (state)
            IDLE: begin
                operand_re    <= gain_re;
                operand_im    <= gain_im;
                operand_delay <= delay;
            end
            ALIGN: begin
                magnitude_re <= aligned(operand_re, exponent_max);
                magnitude_im <= aligned(operand_im, exponent_max);
                sign_re      <= operand_re[31];
                sign_im      <= operand_im[31];
            end
            LOAD: begin
                iteration <= 5'd0;
                x         <= $signed({3'b000, magnitude_re});
                y         <= (sign_im ^ half_turn) ? -$signed({3'b000, magnitude_im}) : $signed({3'b000, magnitude_im});
                angle     <= half_turn ? 20'h8_0000 : 20'd0;
            end
            ROTATE: begin
                iteration <= iteration + 5'd1;
                if (y >= 0) begin
                    x     <= x + y_shifted;
                    y     <= y - x_shifted;
                    angle <= angle + arctangent;
                end else begin
                    x     <= x - y_shifted;
                    y     <= y + x_shifted;
                    angle <= angle - arctangent;
                end
            end
            // Phase referred to the band centre
            default: begin
                phase <= rounded - CENTRE_STEP * {10'd0, operand_delay};
            end
        endcase
    end

endmodule
