// ----------------------------------------------------------------------------
// cpm_kalman_rom.sv
// Kalman microcode: start, predict, update, re-centre, output
// ----------------------------------------------------------------------------

module cpm_kalman_rom (
    input  logic [5:0] address,
    output logic [2:0] op,
    output logic       negate,
    output logic       last,
    output logic [4:0] dest,
    output logic [4:0] source_a,
    output logic [4:0] source_b,
    output logic [4:0] source_c
);

    // Operations
    localparam logic [2:0] FMA        = 3'd0;
    localparam logic [2:0] RINT       = 3'd1;
    localparam logic [2:0] FLOOR      = 3'd2;
    localparam logic [2:0] SEED       = 3'd3;
    localparam logic [2:0] MOVE       = 3'd4;
    localparam logic [2:0] ADD_CYCLES = 3'd5;
    localparam logic [2:0] UNWRAP     = 3'd6;

    // Working registers, the same map as in cpm_kalman
    localparam logic [4:0] ZERO     = 5'd0;
    localparam logic [4:0] ONE      = 5'd1;
    localparam logic [4:0] TWO      = 5'd2;
    localparam logic [4:0] SCALE    = 5'd3;
    localparam logic [4:0] QUARTER  = 5'd4;
    localparam logic [4:0] PHASE    = 5'd5;
    localparam logic [4:0] RATE     = 5'd6;
    localparam logic [4:0] P11      = 5'd7;
    localparam logic [4:0] P12      = 5'd8;
    localparam logic [4:0] P22      = 5'd9;
    localparam logic [4:0] MEASURED = 5'd10;
    localparam logic [4:0] Q_PHASE  = 5'd11;
    localparam logic [4:0] Q_RATE   = 5'd12;
    localparam logic [4:0] R_MEAS   = 5'd13;
    localparam logic [4:0] ERROR    = 5'd14;
    localparam logic [4:0] WHOLE    = 5'd15;
    localparam logic [4:0] INVERSE  = 5'd16;
    localparam logic [4:0] TEMP     = 5'd17;

    localparam logic PLUS  = 1'b0;
    localparam logic MINUS = 1'b1;
    localparam logic MORE  = 1'b0;
    localparam logic END   = 1'b1;

    logic [24:0] word;

    // An FMA step computes (+-a) * b + c; the other operations read a only
    assign {op, negate, last, dest, source_a, source_b, source_c} = word;

    // Unused source fields are ZERO. WHOLE holds S and then K1, TEMP holds t and then K2.
    always_comb begin
        case (address)
            // start: 0
            6'd0:    word = {MOVE,       PLUS,  MORE, PHASE,   MEASURED, ZERO,    ZERO};
            6'd1:    word = {MOVE,       PLUS,  MORE, RATE,    ZERO,     ZERO,    ZERO};
            6'd2:    word = {MOVE,       PLUS,  MORE, P11,     R_MEAS,   ZERO,    ZERO};
            6'd3:    word = {MOVE,       PLUS,  MORE, P12,     ZERO,     ZERO,    ZERO};
            6'd4:    word = {MOVE,       PLUS,  END,  P22,     QUARTER,  ZERO,    ZERO};

            // predict: 5
            6'd5:    word = {FMA,        PLUS,  MORE, PHASE,   RATE,     ONE,     PHASE};
            6'd6:    word = {FMA,        PLUS,  MORE, TEMP,    TWO,      P12,     P11};
            6'd7:    word = {FMA,        PLUS,  MORE, TEMP,    P22,      ONE,     TEMP};
            6'd8:    word = {FMA,        PLUS,  MORE, P11,     Q_PHASE,  ONE,     TEMP};
            6'd9:    word = {FMA,        PLUS,  MORE, P12,     P22,      ONE,     P12};
            6'd10:   word = {FMA,        PLUS,  END,  P22,     Q_RATE,   ONE,     P22};

            // update: 11
            6'd11:   word = {FMA,        MINUS, MORE, ERROR,   PHASE,    ONE,     MEASURED};
            6'd12:   word = {RINT,       PLUS,  MORE, WHOLE,   ERROR,    ZERO,    ZERO};
            6'd13:   word = {FMA,        MINUS, MORE, ERROR,   WHOLE,    ONE,     ERROR};
            6'd14:   word = {FMA,        PLUS,  MORE, WHOLE,   R_MEAS,   ONE,     P11};
            6'd15:   word = {SEED,       PLUS,  MORE, INVERSE, WHOLE,    ZERO,    ZERO};
            6'd16:   word = {FMA,        MINUS, MORE, TEMP,    WHOLE,    INVERSE, ONE};
            6'd17:   word = {FMA,        PLUS,  MORE, INVERSE, INVERSE,  TEMP,    INVERSE};
            6'd18:   word = {FMA,        MINUS, MORE, TEMP,    WHOLE,    INVERSE, ONE};
            6'd19:   word = {FMA,        PLUS,  MORE, INVERSE, INVERSE,  TEMP,    INVERSE};
            6'd20:   word = {FMA,        MINUS, MORE, TEMP,    WHOLE,    INVERSE, ONE};
            6'd21:   word = {FMA,        PLUS,  MORE, INVERSE, INVERSE,  TEMP,    INVERSE};
            6'd22:   word = {FMA,        PLUS,  MORE, WHOLE,   P11,      INVERSE, ZERO};
            6'd23:   word = {FMA,        PLUS,  MORE, TEMP,    P12,      INVERSE, ZERO};
            6'd24:   word = {FMA,        PLUS,  MORE, PHASE,   WHOLE,    ERROR,   PHASE};
            6'd25:   word = {FMA,        PLUS,  MORE, RATE,    TEMP,     ERROR,   RATE};
            6'd26:   word = {FMA,        MINUS, MORE, P22,     TEMP,     P12,     P22};
            6'd27:   word = {FMA,        MINUS, MORE, P12,     WHOLE,    P12,     P12};
            6'd28:   word = {FMA,        MINUS, END,  P11,     WHOLE,    P11,     P11};

            // re-centre: 29
            6'd29:   word = {FLOOR,      PLUS,  MORE, WHOLE,   PHASE,    ZERO,    ZERO};
            6'd30:   word = {FMA,        MINUS, MORE, PHASE,   WHOLE,    ONE,     PHASE};
            6'd31:   word = {ADD_CYCLES, PLUS,  END,  ZERO,    WHOLE,    ZERO,    ZERO};

            // output: 32
            6'd32:   word = {FMA,        PLUS,  MORE, TEMP,    PHASE,    SCALE,   ZERO};
            6'd33:   word = {RINT,       PLUS,  MORE, TEMP,    TEMP,     ZERO,    ZERO};
            6'd34:   word = {UNWRAP,     PLUS,  END,  ZERO,    TEMP,     ZERO,    ZERO};

            default: word = {MOVE,       PLUS,  END,  ZERO,    ZERO,     ZERO,    ZERO};
        endcase
    end

endmodule
