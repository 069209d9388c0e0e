// ----------------------------------------------------------------------------
// cpm_refit.sv
// Joint FP32 gain solve and first-path selection
// ----------------------------------------------------------------------------

module cpm_refit (
    input  logic             clk,
    input  logic             rst,
    input  logic             scan_en,
    input  logic             solve_start,
    input  logic [2:0]       npaths,
    input  logic [3:0][5:0]  delays,
    input  logic [3:0][39:0] corr_i,
    input  logic [3:0][39:0] corr_q,
    input  logic             select_start,
    input  logic [31:0]      ratio,
    output logic             done,
    output logic [3:0][15:0] gain_fx_i,
    output logic [3:0][15:0] gain_fx_q,
    output logic [1:0]       first_index,
    output logic [31:0]      first_gain_re,
    output logic [31:0]      first_gain_im
);

    // ------------------------------------------------------------------------
    // Register file map
    // ------------------------------------------------------------------------

    // One 32-bit word per entry, real part at the even index. V holds only the
    // columns j >= 1, because column 0 of V is the Gram table itself. RECIP[j]
    // accumulates D[j] and is overwritten by the last Newton step with 1/D[j].
    localparam int         WORDS     = 40;
    localparam logic [5:0] GAIN      = 6'd0;
    localparam logic [5:0] WORK      = 6'd8;
    localparam logic [5:0] VMAT      = 6'd16;
    localparam logic [5:0] LMAT      = 6'd22;
    localparam logic [5:0] RECIP     = 6'd34;
    localparam logic [5:0] SCRATCH_A = 6'd38;
    localparam logic [5:0] SCRATCH_B = 6'd39;

    // Operand sources past the register file
    localparam logic [5:0] ROM_RE   = 6'd40;
    localparam logic [5:0] ROM_IM   = 6'd41;
    localparam logic [5:0] ONE      = 6'd42;
    localparam logic [5:0] ZERO     = 6'd43;
    localparam logic [5:0] NEG_ZERO = 6'd44;
    localparam logic [5:0] RATIO    = 6'd45;
    localparam logic [5:0] NOWHERE  = 6'd63;

    localparam logic [31:0] FP_ONE      = 32'h3F80_0000;
    localparam logic [31:0] FP_NEG_ZERO = 32'h8000_0000;

    localparam logic [1:0] OP_NONE    = 2'd0;
    localparam logic [1:0] OP_FMA     = 2'd1;
    localparam logic [1:0] OP_CONVERT = 2'd2;
    localparam logic [1:0] OP_READ    = 2'd3;

    localparam int LATENCY = 6;

    typedef enum logic [4:0] {
        IDLE,
        MOVE_DIAG,
        MOVE_OFF,
        CONVERT,
        RHS,
        SEED,
        NEWTON,
        SCALE,
        UPDATE,
        FORWARD,
        ZSCALE,
        BACK,
        FIXED,
        POWER,
        PMAX,
        THRESHOLD,
        FIRST,
        OUTPUT,
        FINISH
    } phase_t;

    function automatic logic [5:0] gain_word(input logic [1:0] path, input logic part);
        return GAIN + {3'd0, path, part};
    endfunction

    function automatic logic [5:0] work_word(input logic [1:0] path, input logic part);
        return WORK + {3'd0, path, part};
    endfunction

    // V[2][1], V[3][1], V[3][2]
    function automatic logic [5:0] v_word(input logic [1:0] row, input logic [1:0] column, input logic part);
        logic [2:0] slot;
        slot = {1'b0, row} + {1'b0, column} - 3'd3;
        return VMAT + {2'd0, slot[1:0], part};
    endfunction

    // L[1][0], L[2][0], L[2][1], L[3][0], L[3][1], L[3][2]
    function automatic logic [5:0] l_word(input logic [1:0] row, input logic [1:0] column, input logic part);
        logic [2:0] slot;
        case (row)
            2'd1:    slot = 3'd0;
            2'd2:    slot = 3'd1;
            default: slot = 3'd3;
        endcase
        slot = slot + {1'b0, column};
        return LMAT + {2'd0, slot, part};
    endfunction

    function automatic logic [5:0] recip_word(input logic [1:0] column);
        return RECIP + {4'd0, column};
    endfunction

    // FP32 order after flush; NaN compares false and both zeros are equal
    function automatic logic is_nan(input logic [31:0] x);
        return (x[30:23] == 8'hFF) && (x[22:0] != 23'd0);
    endfunction

    function automatic logic [31:0] flushed(input logic [31:0] x);
        return (x[30:23] == 8'd0) ? 32'd0 : x;
    endfunction

    function automatic logic fp_greater(input logic [31:0] x, input logic [31:0] y);
        logic [31:0] fx;
        logic [31:0] fy;
        fx = flushed(x);
        fy = flushed(y);
        if (is_nan(x) || is_nan(y)) begin
            return 1'b0;
        end
        if (fx[31] != fy[31]) begin
            return !fx[31];
        end
        return fx[31] ? (fx[30:0] < fy[30:0]) : (fx[30:0] > fy[30:0]);
    endfunction

    function automatic logic fp_greater_equal(input logic [31:0] x, input logic [31:0] y);
        return !is_nan(x) && !is_nan(y) && !fp_greater(y, x);
    endfunction

    // Q1.15 of a gain: round to nearest even, saturate, NaN to zero
    function automatic logic [15:0] to_q15(input logic [31:0] x);
        logic [7:0]  exponent;
        logic [7:0]  shift;
        logic [49:0] aligned;
        logic [15:0] whole;
        logic        guard;
        logic        sticky;
        logic [16:0] magnitude;
        exponent = x[30:23];
        if (exponent == 8'hFF) begin
            if (x[22:0] != 23'd0) begin
                return 16'd0;
            end
            return x[31] ? 16'h8000 : 16'h7FFF;
        end
        if (exponent >= 8'd127) begin
            return x[31] ? 16'h8000 : 16'h7FFF;
        end
        if (exponent < 8'd110) begin
            return 16'd0;
        end
        shift     = 8'd135 - exponent;
        aligned   = {1'b1, x[22:0], 26'd0} >> shift;
        whole     = aligned[41:26];
        guard     = aligned[25];
        sticky    = (aligned[24:0] != 25'd0);
        magnitude = {1'b0, whole} + {16'd0, guard & (sticky | whole[0])};
        if (x[31]) begin
            return 16'(-magnitude);
        end
        return (magnitude > 17'd32767) ? 16'h7FFF : magnitude[15:0];
    endfunction

    // ------------------------------------------------------------------------
    // Sequencer state
    // ------------------------------------------------------------------------

    phase_t          phase;
    logic [2:0]      paths;
    logic [1:0]      last;
    logic [1:0]      row;
    logic [1:0]      column;
    logic [1:0]      aux;
    logic            half;
    logic            part;
    logic [2:0]      step;
    logic [1:0]      best;
    logic [1:0]      first;
    logic            found;
    logic [3:0][5:0] delay;

    assign last = paths[1:0] - 2'd1;

    // ------------------------------------------------------------------------
    // Operation decode
    // ------------------------------------------------------------------------

    // Each cycle the sequencer offers one operation. A complex step is four FMAs:
    // half 0 issues the inner FMA of the real and imaginary parts, half 1 the
    // outer one, and the rows of a wave are issued between the two halves so that
    // their chains overlap in the FMA pipeline.
    //
    // Port a reads L, R and SCRATCH_A, ports b and c the other words. Where the
    // specified product x*y has both factors on one side, it is issued as y*x
    // with the negation moved to a; the product and its sign are unchanged.
    logic [1:0] op_kind;
    logic [5:0] a_source;
    logic [5:0] b_source;
    logic [5:0] c_source;
    logic [5:0] destination;
    logic       a_negate;
    logic       a_seed;
    logic       a_from_b;
    logic [1:0] rom_row;
    logic [1:0] rom_column;
    logic       diagonal;

    assign diagonal = (row == aux);

    always_comb begin
        op_kind     = OP_NONE;
        a_source    = ZERO;
        b_source    = ZERO;
        c_source    = ZERO;
        destination = NOWHERE;
        a_negate    = 1'b0;
        a_seed      = 1'b0;
        a_from_b    = 1'b0;
        rom_row     = row;
        rom_column  = 2'd0;

        case (phase)
            // The ratio is copied at the select command. Only the issue waits for
            // the command, which keeps select_start out of the operand paths.
            IDLE: begin
                op_kind     = select_start ? OP_FMA : OP_NONE;
                a_source    = RATIO;
                b_source    = ONE;
                c_source    = NEG_ZERO;
                destination = SCRATCH_A;
            end

            // Gram entries into the accumulators, by fma(x, 1.0, -0.0), which returns
            // every table value exactly
            MOVE_DIAG: begin
                op_kind     = OP_FMA;
                a_source    = ROM_RE;
                b_source    = ONE;
                c_source    = NEG_ZERO;
                destination = recip_word(row);
                rom_column  = row;
            end
            MOVE_OFF: begin
                op_kind     = OP_FMA;
                a_source    = part ? ROM_IM : ROM_RE;
                b_source    = ONE;
                c_source    = NEG_ZERO;
                destination = v_word(row, aux, part);
                rom_column  = aux;
            end
            CONVERT: begin
                op_kind     = OP_CONVERT;
                destination = work_word(row, part);
            end

            // b[p] = cma(b[p], G[p][q], g'[q]) with q = aux
            RHS: begin
                op_kind     = OP_FMA;
                a_source    = half ? ROM_IM : ROM_RE;
                a_negate    = half & ~part;
                b_source    = gain_word(aux, part ^ half);
                c_source    = work_word(row, part);
                destination = work_word(row, part);
                rom_column  = aux;
            end

            // Reciprocal of D[column]
            SEED: begin
                op_kind     = OP_FMA;
                a_source    = recip_word(column);
                a_seed      = 1'b1;
                b_source    = ONE;
                c_source    = NEG_ZERO;
                destination = SCRATCH_B;
            end
            NEWTON: begin
                op_kind = OP_FMA;
                if (!step[0]) begin
                    a_source    = recip_word(column);
                    a_negate    = 1'b1;
                    b_source    = SCRATCH_B;
                    c_source    = ONE;
                    destination = SCRATCH_A;
                end else begin
                    a_source    = SCRATCH_A;
                    b_source    = SCRATCH_B;
                    c_source    = SCRATCH_B;
                    destination = (step == 3'd5) ? recip_word(column) : SCRATCH_B;
                end
            end

            // L[row][column] = V[row][column] * R[column]
            SCALE: begin
                op_kind     = OP_FMA;
                a_source    = recip_word(column);
                b_source    = (column == 2'd0) ? (part ? ROM_IM : ROM_RE) : v_word(row, column, part);
                c_source    = ZERO;
                destination = l_word(row, column, part);
            end

            // a[row][aux] = cmsc(a, V[row][column], L[aux][column]); the diagonal keeps its real part only.
            // The update runs right-looking, once per finished column, so every entry
            // still takes its terms in ascending column order.
            UPDATE: begin
                op_kind     = OP_FMA;
                a_source    = l_word(aux, column, half);
                a_negate    = ~(half & part);
                if (column == 2'd0) begin
                    b_source = (part ^ half) ? ROM_IM : ROM_RE;
                end else begin
                    b_source = v_word(row, column, part ^ half);
                end
                c_source    = diagonal ? recip_word(aux) : v_word(row, aux, part);
                destination = c_source;
            end

            // y[row] = cms(y[row], L[row][column], y[column])
            FORWARD: begin
                op_kind     = OP_FMA;
                a_source    = l_word(row, column, half);
                a_negate    = ~(half & ~part);
                b_source    = work_word(column, part ^ half);
                c_source    = work_word(row, part);
                destination = work_word(row, part);
            end

            // z[row] = y[row] * R[row], written over the gains
            ZSCALE: begin
                op_kind     = OP_FMA;
                a_source    = recip_word(row);
                b_source    = work_word(row, part);
                c_source    = ZERO;
                destination = gain_word(row, part);
            end

            // g[row] = cmsh(g[row], L[aux][row], g[aux])
            BACK: begin
                op_kind     = OP_FMA;
                a_source    = l_word(aux, row, half);
                a_negate    = ~(half & part);
                b_source    = gain_word(aux, part ^ half);
                c_source    = gain_word(row, part);
                destination = gain_word(row, part);
            end
            FIXED: begin
                op_kind  = OP_READ;
                b_source = gain_word(row, part);
            end

            // P[row] = fma(gr, gr, mul(gi, gi)) into the real part of WORK
            POWER: begin
                op_kind     = OP_FMA;
                a_from_b    = 1'b1;
                b_source    = gain_word(row, ~half);
                c_source    = half ? work_word(row, 1'b0) : ZERO;
                destination = work_word(row, 1'b0);
            end
            PMAX: begin
                if (!part) begin
                    op_kind  = OP_READ;
                    b_source = work_word(row, 1'b0);
                    c_source = work_word(best, 1'b0);
                end
            end
            THRESHOLD: begin
                op_kind     = OP_FMA;
                a_source    = SCRATCH_A;
                b_source    = work_word(best, 1'b0);
                c_source    = ZERO;
                destination = SCRATCH_B;
            end
            FIRST: begin
                if (!part) begin
                    op_kind  = OP_READ;
                    b_source = work_word(row, 1'b0);
                    c_source = SCRATCH_B;
                end
            end
            OUTPUT: begin
                if (!part) begin
                    op_kind  = OP_READ;
                    b_source = gain_word(first, 1'b0);
                    c_source = gain_word(first, 1'b1);
                end
            end
            default: begin
            end
        endcase
    end

    // ------------------------------------------------------------------------
    // Scoreboard and issue
    // ------------------------------------------------------------------------

    // Every write lands LATENCY cycles after its issue, so writes never collide.
    // A word is pending from the issue of its write until the write; a word being
    // written this cycle is forwarded to the operand registers.
    logic [WORDS-1:0]        pending;
    logic [LATENCY:1]        flight_valid;
    logic [LATENCY:1]        flight_convert;
    logic [LATENCY:1][5:0]   flight_destination;
    logic                    write_valid;
    logic [5:0]              write_index;
    logic [31:0]             write_data;
    logic                    writes;
    logic                    stall;
    logic                    issue;
    logic                    advance;

    assign write_valid = flight_valid[LATENCY];
    assign write_index = flight_destination[LATENCY];

    function automatic logic word_ready(input logic [5:0] index, input logic [WORDS-1:0] outstanding,
                                        input logic landing, input logic [5:0] landing_index);
        if (index >= 6'(WORDS)) begin
            return 1'b1;
        end
        return !outstanding[index] || (landing && landing_index == index);
    endfunction

    assign writes  = (op_kind == OP_FMA) || (op_kind == OP_CONVERT);
    assign stall   = !word_ready(a_source, pending, write_valid, write_index)
                  || !word_ready(b_source, pending, write_valid, write_index)
                  || !word_ready(c_source, pending, write_valid, write_index)
                  || (writes && !word_ready(destination, pending, write_valid, write_index));
    assign issue   = (op_kind != OP_NONE) && !stall;
    assign advance = (op_kind == OP_NONE) || !stall;

    always_ff @(posedge clk) begin
        if (rst) begin
            pending      <= '0;
            flight_valid <= '0;
        end else begin
            for (int e = 0; e < WORDS; e++) begin
                if (issue && writes && destination == 6'(e)) begin
                    pending[e] <= 1'b1;
                end else if (write_valid && write_index == 6'(e)) begin
                    pending[e] <= 1'b0;
                end
            end
            flight_valid <= {flight_valid[LATENCY-1:1], issue && writes};
        end
    end

    always_ff @(posedge clk) begin
        flight_convert     <= {flight_convert[LATENCY-1:1], op_kind == OP_CONVERT};
        flight_destination <= {flight_destination[LATENCY-1:1], destination};
    end

    // ------------------------------------------------------------------------
    // Register file
    // ------------------------------------------------------------------------

    // Each word has its own clock gate, so the write bus reaches every flop
    // without an enable multiplexer.
    logic [31:0] file_word [WORDS];

    for (genvar e = 0; e < WORDS; e++) begin : word
        logic        gated_clk;
        logic [31:0] value;

        cpm_clock_gate gate (
            .clk        (clk),
            .enable     (rst | (write_valid && write_index == 6'(e))),
            .test_enable(scan_en),
            .gated_clk  (gated_clk)
        );

        always_ff @(posedge gated_clk) begin
            value <= write_data;
        end

        assign file_word[e] = value;
    end

    // ------------------------------------------------------------------------
    // Read ports and operand registers
    // ------------------------------------------------------------------------

    logic [31:0] gram_re;
    logic [31:0] gram_im;
    logic [31:0] seed;
    logic [31:0] a_read;
    logic [31:0] b_read;
    logic [31:0] c_read;
    logic [31:0] a_value;
    logic [31:0] b_value;
    logic [31:0] c_value;
    logic [31:0] a_chosen;
    logic [31:0] operand_a;
    logic [31:0] operand_b;
    logic [31:0] operand_c;

    // Port a: L, R and SCRATCH_A
    always_comb begin
        a_read = 32'd0;
        for (int e = int'(LMAT); e <= int'(SCRATCH_A); e++) begin
            if (a_source == 6'(e)) begin
                a_read = file_word[e];
            end
        end
        case (a_source)
            ROM_RE:  a_read = gram_re;
            ROM_IM:  a_read = gram_im;
            RATIO:   a_read = ratio;
            default: begin
            end
        endcase
    end

    // Port b: gains, WORK, V and SCRATCH_B
    always_comb begin
        b_read = 32'd0;
        for (int e = int'(GAIN); e < int'(LMAT); e++) begin
            if (b_source == 6'(e)) begin
                b_read = file_word[e];
            end
        end
        case (b_source)
            SCRATCH_B: b_read = file_word[SCRATCH_B];
            ROM_RE:    b_read = gram_re;
            ROM_IM:    b_read = gram_im;
            ONE:       b_read = FP_ONE;
            default: begin
            end
        endcase
    end

    // Port c: gains, WORK, V, R and SCRATCH_B
    always_comb begin
        c_read = 32'd0;
        for (int e = int'(GAIN); e < int'(LMAT); e++) begin
            if (c_source == 6'(e)) begin
                c_read = file_word[e];
            end
        end
        for (int e = int'(RECIP); e < int'(SCRATCH_A); e++) begin
            if (c_source == 6'(e)) begin
                c_read = file_word[e];
            end
        end
        case (c_source)
            SCRATCH_B: c_read = file_word[SCRATCH_B];
            ONE:       c_read = FP_ONE;
            NEG_ZERO:  c_read = FP_NEG_ZERO;
            default: begin
            end
        endcase
    end

    assign a_value = (write_valid && write_index == a_source) ? write_data : a_read;
    assign b_value = (write_valid && write_index == b_source) ? write_data : b_read;
    assign c_value = (write_valid && write_index == c_source) ? write_data : c_read;

    // The seed has its own read of D[column], beside port a
    logic [31:0] seed_value;

    assign seed_value = (write_valid && write_index == recip_word(column)) ? write_data
                                                                           : file_word[recip_word(column)];

    cpm_refit_seed seed_unit (
        .value(seed_value),
        .seed (seed)
    );

    always_comb begin
        if (a_from_b) begin
            a_chosen = b_value;
        end else if (a_seed) begin
            a_chosen = seed;
        end else begin
            a_chosen = a_value;
        end
    end

    // The operand registers load every cycle. Outside an FMA issue they hold the
    // values of a read, for compares and conversions in the next cycle.
    always_ff @(posedge clk) begin
        operand_a <= {a_chosen[31] ^ a_negate, a_chosen[30:0]};
        operand_b <= b_value;
        operand_c <= c_value;
    end

    // ------------------------------------------------------------------------
    // Datapath
    // ------------------------------------------------------------------------

    logic [31:0] fma_result;
    logic [31:0] convert_result;
    logic [39:0] convert_value;
    logic [5:0]  convert_index;

    // The result is written LATENCY cycles after issue by the flight pipeline
    // above, so the FMA's valid pipeline is left out.
    cpm_fma #(
        .WITH_VALID(1'b0)
    ) fma (
        .clk      (clk),
        .rst      (rst),
        .in_valid (1'b0),
        .a        (operand_a),
        .b        (operand_b),
        .c        (operand_c),
        .out_valid(),
        .result   (fma_result)
    );

    // The conversion starts one cycle after the FMA would, so that both land
    // LATENCY cycles after issue. The WORK index carries the path and the part.
    assign convert_index = flight_destination[2];
    assign convert_value = convert_index[0] ? corr_q[convert_index[2:1]] : corr_i[convert_index[2:1]];

    cpm_refit_convert convert (
        .clk   (clk),
        .value (convert_value),
        .result(convert_result)
    );

    assign write_data = flight_convert[LATENCY] ? convert_result : fma_result;

    // Gram table
    logic [6:0] gram_index;

    assign gram_index = 7'(7'd63 + {1'b0, delay[rom_row]} - {1'b0, delay[rom_column]});

    cpm_gram_rom gram (
        .index(gram_index),
        .re   (gram_re),
        .im   (gram_im)
    );

    // ------------------------------------------------------------------------
    // Sequencer
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (rst) begin
            phase  <= IDLE;
            done   <= 1'b0;
            paths  <= 3'd1;
            row    <= 2'd0;
            column <= 2'd0;
            aux    <= 2'd0;
            half   <= 1'b0;
            part   <= 1'b0;
            step   <= 3'd0;
            best   <= 2'd0;
            first  <= 2'd0;
            found  <= 1'b0;
        end else begin
            done <= 1'b0;
            if (advance) begin
                case (phase)
                    IDLE: begin
                        row  <= 2'd0;
                        half <= 1'b0;
                        part <= 1'b0;
                        if (solve_start) begin
                            paths <= npaths;
                            phase <= MOVE_DIAG;
                        end else if (select_start) begin
                            best  <= 2'd0;
                            first <= 2'd0;
                            found <= 1'b0;
                            phase <= POWER;
                        end
                    end

                    // Accumulator loads and conversions
                    MOVE_DIAG: begin
                        row <= row + 2'd1;
                        if (row == last) begin
                            if (paths >= 3'd3) begin
                                aux   <= 2'd1;
                                row   <= 2'd2;
                                phase <= MOVE_OFF;
                            end else begin
                                row   <= 2'd0;
                                phase <= CONVERT;
                            end
                        end
                    end
                    MOVE_OFF: begin
                        part <= ~part;
                        if (part) begin
                            row <= row + 2'd1;
                            if (row == last) begin
                                aux <= aux + 2'd1;
                                row <= aux + 2'd2;
                                if (aux + 2'd1 == last) begin
                                    row   <= 2'd0;
                                    phase <= CONVERT;
                                end
                            end
                        end
                    end
                    CONVERT: begin
                        part <= ~part;
                        if (part) begin
                            row <= row + 2'd1;
                            if (row == last) begin
                                row    <= 2'd0;
                                aux    <= 2'd0;
                                column <= 2'd0;
                                if (paths >= 3'd2) begin
                                    phase <= RHS;
                                end else begin
                                    phase <= SEED;
                                end
                            end
                        end
                    end

                    // Right-hand side, one wave per previous gain
                    RHS: begin
                        part <= ~part;
                        if (part) begin
                            row <= row + 2'd1;
                            if (row == last) begin
                                row  <= 2'd0;
                                half <= ~half;
                                if (half) begin
                                    aux <= aux + 2'd1;
                                    if (aux + 2'd1 == last) begin
                                        phase <= SEED;
                                    end
                                end
                            end
                        end
                    end

                    // Factorisation, one column at a time
                    SEED: begin
                        step  <= 3'd0;
                        phase <= NEWTON;
                    end
                    NEWTON: begin
                        step <= step + 3'd1;
                        if (step == 3'd5) begin
                            part <= 1'b0;
                            if (column == last) begin
                                row   <= 2'd0;
                                phase <= ZSCALE;
                            end else begin
                                row   <= column + 2'd1;
                                phase <= SCALE;
                            end
                        end
                    end
                    SCALE: begin
                        part <= ~part;
                        if (part) begin
                            row <= row + 2'd1;
                            if (row == last) begin
                                half  <= 1'b0;
                                aux   <= column + 2'd1;
                                row   <= column + 2'd1;
                                phase <= UPDATE;
                            end
                        end
                    end
                    UPDATE: begin
                        if (!diagonal && !part) begin
                            part <= 1'b1;
                        end else begin
                            part <= 1'b0;
                            row  <= row + 2'd1;
                            if (row == last) begin
                                aux <= aux + 2'd1;
                                row <= aux + 2'd1;
                                if (aux == last) begin
                                    half <= ~half;
                                    aux  <= column + 2'd1;
                                    row  <= column + 2'd1;
                                    if (half) begin
                                        phase <= FORWARD;
                                    end
                                end
                            end
                        end
                    end
                    FORWARD: begin
                        part <= ~part;
                        if (part) begin
                            row <= row + 2'd1;
                            if (row == last) begin
                                row  <= column + 2'd1;
                                half <= ~half;
                                if (half) begin
                                    column <= column + 2'd1;
                                    phase  <= SEED;
                                end
                            end
                        end
                    end

                    // Substitution and conversion of the gains
                    ZSCALE: begin
                        part <= ~part;
                        if (part) begin
                            row <= row + 2'd1;
                            if (row == last) begin
                                if (paths >= 3'd2) begin
                                    row   <= last - 2'd1;
                                    aux   <= last;
                                    half  <= 1'b0;
                                    phase <= BACK;
                                end else begin
                                    row   <= 2'd0;
                                    phase <= FIXED;
                                end
                            end
                        end
                    end
                    BACK: begin
                        part <= ~part;
                        if (part) begin
                            half <= ~half;
                            if (half) begin
                                aux <= aux + 2'd1;
                                if (aux == last) begin
                                    row <= row - 2'd1;
                                    aux <= row;
                                    if (row == 2'd0) begin
                                        row   <= 2'd0;
                                        phase <= FIXED;
                                    end
                                end
                            end
                        end
                    end
                    FIXED: begin
                        row <= row + 2'd1;
                        if (row == 2'd3) begin
                            part <= ~part;
                            if (part) begin
                                phase <= FINISH;
                            end
                        end
                    end

                    // First-path selection
                    POWER: begin
                        row <= row + 2'd1;
                        if (row == last) begin
                            row  <= 2'd0;
                            half <= ~half;
                            if (half) begin
                                part <= 1'b0;
                                if (paths >= 3'd2) begin
                                    row   <= 2'd1;
                                    phase <= PMAX;
                                end else begin
                                    phase <= THRESHOLD;
                                end
                            end
                        end
                    end
                    PMAX: begin
                        part <= ~part;
                        if (part) begin
                            if (fp_greater(operand_b, operand_c)) begin
                                best <= row;
                            end
                            row <= row + 2'd1;
                            if (row == last) begin
                                phase <= THRESHOLD;
                            end
                        end
                    end
                    THRESHOLD: begin
                        row   <= 2'd0;
                        part  <= 1'b0;
                        phase <= FIRST;
                    end
                    FIRST: begin
                        part <= ~part;
                        if (part) begin
                            if (fp_greater_equal(operand_b, operand_c) && (!found || delay[row] < delay[first])) begin
                                found <= 1'b1;
                                first <= row;
                            end
                            row <= row + 2'd1;
                            if (row == last) begin
                                phase <= OUTPUT;
                            end
                        end
                    end
                    OUTPUT: begin
                        part <= ~part;
                        if (part) begin
                            phase <= FINISH;
                        end
                    end

                    FINISH: begin
                        done  <= 1'b1;
                        phase <= IDLE;
                    end
                    default: begin
                        phase <= IDLE;
                    end
                endcase
            end
        end
    end

    // ------------------------------------------------------------------------
    // Captured delays and results
    // ------------------------------------------------------------------------

    // The solve uses the delays of its own command until the next solve
    logic delay_clk;

    cpm_clock_gate delay_gate (
        .clk        (clk),
        .enable     (rst | (phase == IDLE && solve_start)),
        .test_enable(scan_en),
        .gated_clk  (delay_clk)
    );

    always_ff @(posedge delay_clk) begin
        delay <= delays;
    end

    // Q1.15 gains shift in one per read, path 0 real part first
    logic             fixed_shift;
    logic             fixed_blank;
    logic             fixed_clk;
    logic [7:0][15:0] fixed_gain;

    always_ff @(posedge clk) begin
        if (rst) begin
            fixed_shift <= 1'b0;
        end else begin
            fixed_shift <= (phase == FIXED) && issue;
        end
    end

    always_ff @(posedge clk) begin
        fixed_blank <= ({1'b0, row} >= paths);
    end

    cpm_clock_gate fixed_gate (
        .clk        (clk),
        .enable     (rst | fixed_shift),
        .test_enable(scan_en),
        .gated_clk  (fixed_clk)
    );

    always_ff @(posedge fixed_clk) begin
        fixed_gain <= {fixed_blank ? 16'd0 : to_q15(operand_b), fixed_gain[7:1]};
    end

    assign gain_fx_i = fixed_gain[3:0];
    assign gain_fx_q = fixed_gain[7:4];

    // First path
    logic first_clk;

    cpm_clock_gate first_gate (
        .clk        (clk),
        .enable     (rst | (phase == OUTPUT && part)),
        .test_enable(scan_en),
        .gated_clk  (first_clk)
    );

    always_ff @(posedge first_clk) begin
        first_index   <= first;
        first_gain_re <= operand_b;
        first_gain_im <= operand_c;
    end

endmodule
