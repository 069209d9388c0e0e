// ----------------------------------------------------------------------------
// cpm_kalman.sv
// Occasion result store, phase tracks and measurement words
// ----------------------------------------------------------------------------

module cpm_kalman (
    input  logic        clk,
    input  logic        rst,
    input  logic        scan_en,
    input  logic        res_valid,
    output logic        res_ready,
    input  logic        res_marker,
    input  logic [2:0]  res_slot,
    input  logic [2:0]  res_npaths,
    input  logic [5:0]  res_delay,
    input  logic [15:0] res_phase,
    input  logic [2:0]  res_ref_slot,
    input  logic [31:0] res_q_phase,
    input  logic [31:0] res_q_rate,
    input  logic [31:0] res_r_meas,
    output logic        out_valid,
    input  logic        out_ready,
    output logic [63:0] out_word,
    output logic        occasion_done
);

    // Microcode operations, as in cpm_kalman_rom
    localparam logic [2:0] OP_FMA        = 3'd0;
    localparam logic [2:0] OP_FLOOR      = 3'd2;
    localparam logic [2:0] OP_SEED       = 3'd3;
    localparam logic [2:0] OP_MOVE       = 3'd4;
    localparam logic [2:0] OP_ADD_CYCLES = 3'd5;
    localparam logic [2:0] OP_UNWRAP     = 3'd6;

    // Working registers, as in cpm_kalman_rom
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

    // Routine entry points in the microcode
    localparam logic [5:0] ENTRY_START    = 6'd0;
    localparam logic [5:0] ENTRY_PREDICT  = 6'd5;
    localparam logic [5:0] ENTRY_UPDATE   = 6'd11;
    localparam logic [5:0] ENTRY_RECENTRE = 6'd29;
    localparam logic [5:0] ENTRY_OUTPUT   = 6'd32;

    typedef enum logic [2:0] {
        IDLE,
        SLOT_LOAD,
        SLOT_PLAN,
        ROUTINE,
        SLOT_STORE,
        SLOT_EMIT,
        OCCASION_END
    } state_t;

    state_t state;

    // ------------------------------------------------------------------------
    // Clock gate
    // ------------------------------------------------------------------------

    logic [1:0] bank_full;
    logic       gate_enable;
    logic       gated_clk;

    // A pending word or done pulse keeps the gate open until it is cleared
    assign gate_enable = rst || res_valid || (state != IDLE) || (bank_full != 2'b00) || out_valid || occasion_done;

    cpm_clock_gate gate (
        .clk        (clk),
        .enable     (gate_enable),
        .test_enable(scan_en),
        .gated_clk  (gated_clk)
    );

    // ------------------------------------------------------------------------
    // Two-bank occasion result store
    // ------------------------------------------------------------------------

    logic                   fill_bank;
    logic                   process_bank;
    logic                   release_bank;
    logic                   accept;
    logic [1:0][7:0]        present;
    logic [1:0][7:0][2:0]   bank_npaths;
    logic [1:0][7:0][5:0]   bank_delay;
    logic [1:0][7:0][15:0]  bank_phase;
    logic [1:0][2:0]        bank_ref_slot;
    logic [1:0][31:0]       bank_q_phase;
    logic [1:0][31:0]       bank_q_rate;
    logic [1:0][31:0]       bank_r_meas;

    // The engine waits here while the bank it would fill still holds an occasion
    assign res_ready = !rst && !bank_full[fill_bank];
    assign accept    = res_valid && res_ready;

    always_ff @(posedge gated_clk) begin
        if (rst) begin
            fill_bank <= 1'b0;
            bank_full <= 2'b00;
            present   <= '0;
        end else begin
            if (accept && res_marker) begin
                bank_full[fill_bank] <= 1'b1;
                fill_bank            <= !fill_bank;
            end
            if (accept && !res_marker && !fill_bank) begin
                present[0][res_slot] <= 1'b1;
            end
            if (accept && !res_marker && fill_bank) begin
                present[1][res_slot] <= 1'b1;
            end
            if (release_bank) begin
                bank_full[process_bank] <= 1'b0;
                if (process_bank) begin
                    present[1] <= 8'd0;
                end else begin
                    present[0] <= 8'd0;
                end
            end
        end
    end

    // Every entry and each bank's settings have their own clock gate, which replaces an
    // enable on every bit
    for (genvar b = 0; b < 2; b++) begin : bank_store
        logic settings_clk;

        cpm_clock_gate settings_gate (
            .clk        (gated_clk),
            .enable     (rst || (accept && res_marker && fill_bank == 1'(b))),
            .test_enable(scan_en),
            .gated_clk  (settings_clk)
        );

        logic [2:0]  ref_slot_q;
        logic [31:0] q_phase_q;
        logic [31:0] q_rate_q;
        logic [31:0] r_meas_q;

        always_ff @(posedge settings_clk) begin
            ref_slot_q <= res_ref_slot;
            q_phase_q  <= res_q_phase;
            q_rate_q   <= res_q_rate;
            r_meas_q   <= res_r_meas;
        end

        assign bank_ref_slot[b] = ref_slot_q;
        assign bank_q_phase[b]  = q_phase_q;
        assign bank_q_rate[b]   = q_rate_q;
        assign bank_r_meas[b]   = r_meas_q;

        for (genvar e = 0; e < 8; e++) begin : entry_store
            logic entry_clk;

            cpm_clock_gate entry_gate (
                .clk        (gated_clk),
                .enable     (rst || (accept && !res_marker && fill_bank == 1'(b) && res_slot == 3'(e))),
                .test_enable(scan_en),
                .gated_clk  (entry_clk)
            );

            logic [2:0]  npaths_q;
            logic [5:0]  delay_q;
            logic [15:0] phase_q;

            always_ff @(posedge entry_clk) begin
                npaths_q <= res_npaths;
                delay_q  <= res_delay;
                phase_q  <= res_phase;
            end

            assign bank_npaths[b][e] = npaths_q;
            assign bank_delay[b][e]  = delay_q;
            assign bank_phase[b][e]  = phase_q;
        end
    end

    // Current slot and reference of the occasion in process
    logic [2:0]  slot;
    logic [2:0]  ref_slot;
    logic        slot_present;
    logic [2:0]  slot_npaths;
    logic [5:0]  slot_delay;
    logic [15:0] slot_phase;
    logic        ref_usable;
    logic        is_ref;

    logic [7:0]       occasion_present;
    logic [7:0][2:0]  occasion_npaths;
    logic [7:0][5:0]  occasion_delay;
    logic [7:0][15:0] occasion_phase;
    logic [15:0]      ref_phase;

    assign occasion_present = process_bank ? present[1] : present[0];
    assign occasion_npaths  = process_bank ? bank_npaths[1] : bank_npaths[0];
    assign occasion_delay   = process_bank ? bank_delay[1] : bank_delay[0];
    assign occasion_phase   = process_bank ? bank_phase[1] : bank_phase[0];
    assign ref_slot         = process_bank ? bank_ref_slot[1] : bank_ref_slot[0];
    assign slot_present     = occasion_present[slot];
    assign slot_npaths      = occasion_npaths[slot];
    assign slot_delay       = occasion_delay[slot];
    assign slot_phase       = occasion_phase[slot];
    assign ref_phase        = occasion_phase[ref_slot];
    assign ref_usable       = occasion_present[ref_slot] && (occasion_npaths[ref_slot] != 3'd0);
    assign is_ref           = (slot == ref_slot);

    // ------------------------------------------------------------------------
    // Tracks and working copy
    // ------------------------------------------------------------------------

    logic [7:0]        track_valid;
    logic [7:0][2:0]   track_ref;
    logic [7:0][15:0]  track_cycles;
    logic [7:0][31:0]  track_phase;
    logic [7:0][31:0]  track_rate;
    logic [7:0][31:0]  track_p11;
    logic [7:0][31:0]  track_p12;
    logic [7:0][31:0]  track_p22;

    logic        work_valid;
    logic [2:0]  work_ref;
    logic [15:0] work_cycles;
    logic [31:0] work_phase;
    logic [31:0] work_rate;
    logic [31:0] work_p11;
    logic [31:0] work_p12;
    logic [31:0] work_p22;
    logic [31:0] work_measured;
    logic [31:0] work_error;
    logic [31:0] work_whole;
    logic [31:0] work_inverse;
    logic [31:0] work_temp;
    logic [31:0] out_value;
    logic [15:0] difference;

    function automatic logic [31:0] read_register(input logic [4:0] index);
        case (index)
            ZERO:     return 32'h0000_0000;
            ONE:      return 32'h3F80_0000;
            TWO:      return 32'h4000_0000;
            SCALE:    return 32'h4780_0000;
            QUARTER:  return 32'h3E80_0000;
            PHASE:    return work_phase;
            RATE:     return work_rate;
            P11:      return work_p11;
            P12:      return work_p12;
            P22:      return work_p22;
            MEASURED: return work_measured;
            Q_PHASE:  return process_bank ? bank_q_phase[1] : bank_q_phase[0];
            Q_RATE:   return process_bank ? bank_q_rate[1] : bank_q_rate[0];
            R_MEAS:   return process_bank ? bank_r_meas[1] : bank_r_meas[0];
            ERROR:    return work_error;
            WHOLE:    return work_whole;
            INVERSE:  return work_inverse;
            default:  return work_temp;
        endcase
    endfunction

    // Measured difference z * 2^-16, exact
    function automatic logic [31:0] measured_fraction(input logic [15:0] z);
        logic [3:0]  msb;
        logic [15:0] normalized;
        msb = 4'd0;
        for (int b = 0; b < 16; b++) begin
            if (z[b]) begin
                msb = 4'(b);
            end
        end
        normalized = z << (4'd15 - msb);
        if (z == 16'd0) begin
            return 32'd0;
        end
        return {1'b0, 8'd111 + {4'd0, msb}, normalized[14:0], 8'd0};
    endfunction

    // ------------------------------------------------------------------------
    // Microcode sequencer
    // ------------------------------------------------------------------------

    localparam int PLAN_START    = 0;
    localparam int PLAN_PREDICT  = 1;
    localparam int PLAN_UPDATE   = 2;
    localparam int PLAN_RECENTRE = 3;
    localparam int PLAN_OUTPUT   = 4;

    logic [4:0] plan;
    logic [4:0] routine;
    logic       routine_active;
    logic [5:0] pc;
    logic [5:0] entry;
    logic [4:0] first_routine;

    logic [2:0] rom_op;
    logic       rom_negate;
    logic       rom_last;
    logic [4:0] rom_dest;
    logic [4:0] rom_source_a;
    logic [4:0] rom_source_b;
    logic [4:0] rom_source_c;

    cpm_kalman_rom rom (
        .address (pc),
        .op      (rom_op),
        .negate  (rom_negate),
        .last    (rom_last),
        .dest    (rom_dest),
        .source_a(rom_source_a),
        .source_b(rom_source_b),
        .source_c(rom_source_c)
    );

    // Lowest pending routine first
    always_comb begin
        first_routine = plan & (~plan + 5'd1);
        case (first_routine)
            5'b00001: entry = ENTRY_START;
            5'b00010: entry = ENTRY_PREDICT;
            5'b00100: entry = ENTRY_UPDATE;
            5'b01000: entry = ENTRY_RECENTRE;
            default:  entry = ENTRY_OUTPUT;
        endcase
    end

    logic        dispatch;
    logic        op_busy;
    logic        op_done;
    logic [2:0]  op_code;
    logic [4:0]  op_dest;
    logic        op_last;
    logic        launch;
    logic        aux_pending;
    logic        aux_valid;
    logic [31:0] operand_a;
    logic [31:0] operand_b;
    logic [31:0] operand_c;

    assign dispatch = (state == ROUTINE) && routine_active && !op_busy;

    // One read port serves the operands in turn; only the FMA needs b and c
    logic [1:0]  fetch;
    logic [4:0]  read_index;
    logic [31:0] read_value;

    always_comb begin
        case (fetch)
            2'd1:    read_index = rom_source_b;
            2'd2:    read_index = rom_source_c;
            default: read_index = rom_source_a;
        endcase
        read_value = read_register(read_index);
    end

    always_ff @(posedge gated_clk) begin
        if (rst) begin
            op_busy     <= 1'b0;
            fetch       <= 2'd0;
            launch      <= 1'b0;
            aux_pending <= 1'b0;
            aux_valid   <= 1'b0;
        end else begin
            launch      <= (fetch == 2'd2);
            aux_pending <= dispatch && (rom_op != OP_FMA);
            aux_valid   <= aux_pending;
            if (dispatch) begin
                op_busy <= 1'b1;
                fetch   <= (rom_op == OP_FMA) ? 2'd1 : 2'd0;
            end else begin
                if (fetch != 2'd0) begin
                    fetch <= (fetch == 2'd1) ? 2'd2 : 2'd0;
                end
                if (op_done) begin
                    op_busy <= 1'b0;
                end
            end
        end
    end

    always_ff @(posedge gated_clk) begin
        if (dispatch) begin
            operand_a <= read_value ^ {rom_negate, 31'd0};
            op_code   <= rom_op;
            op_dest   <= rom_dest;
            op_last   <= rom_last;
        end
        if (fetch == 2'd1) begin
            operand_b <= read_value;
        end
        if (fetch == 2'd2) begin
            operand_c <= read_value;
        end
    end

    // The unit's FMA
    logic        fma_valid;
    logic [31:0] fma_result;

    cpm_fma fma (
        .clk      (gated_clk),
        .rst      (rst),
        .in_valid (launch),
        .a        (operand_a),
        .b        (operand_b),
        .c        (operand_c),
        .out_valid(fma_valid),
        .result   (fma_result)
    );

    // Rounding, seed and moves, registered once
    logic [31:0] integral;
    logic [31:0] whole;
    logic [31:0] seed;
    logic [31:0] aux_value;
    logic [31:0] aux_whole;

    cpm_kalman_round round_unit (
        .value     (operand_a),
        .floor_mode(op_code == OP_FLOOR),
        .integral  (integral),
        .whole     (whole)
    );

    cpm_refit_seed seed_unit (
        .value(operand_a),
        .seed (seed)
    );

    always_ff @(posedge gated_clk) begin
        if (aux_pending) begin
            case (op_code)
                OP_SEED: aux_value <= seed;
                OP_MOVE: aux_value <= operand_a;
                default: aux_value <= integral;
            endcase
            aux_whole <= whole;
        end
    end

    assign op_done = op_busy && ((op_code == OP_FMA) ? fma_valid : aux_valid);

    logic [31:0] result_value;

    assign result_value = (op_code == OP_FMA) ? fma_result : aux_value;

    // ------------------------------------------------------------------------
    // Slot sequence
    // ------------------------------------------------------------------------

    logic measure;
    logic restart;
    logic valid_after;

    // The occasion event follows the word of the last present slot into the
    // output queue; the slots after it only predict their tracks.
    logic last_present;

    assign last_present = (occasion_present & (8'hFE << slot)) == 8'd0;

    assign measure     = !is_ref && ref_usable && slot_present && (slot_npaths != 3'd0);
    assign restart     = measure && (!work_valid || work_ref != ref_slot);
    assign valid_after = work_valid || restart;

    always_ff @(posedge gated_clk) begin
        if (rst) begin
            state          <= IDLE;
            process_bank   <= 1'b0;
            out_valid      <= 1'b0;
            occasion_done  <= 1'b0;
            routine_active <= 1'b0;
        end else begin
            occasion_done <= 1'b0;
            case (state)
                IDLE: begin
                    slot <= 3'd0;
                    if (bank_full[process_bank]) begin
                        state <= SLOT_LOAD;
                    end
                end
                SLOT_LOAD: begin
                    state <= SLOT_PLAN;
                end
                SLOT_PLAN: begin
                    plan[PLAN_START]    <= restart;
                    plan[PLAN_PREDICT]  <= !is_ref && work_valid && !restart;
                    plan[PLAN_UPDATE]   <= measure && !restart;
                    plan[PLAN_RECENTRE] <= !is_ref && valid_after;
                    plan[PLAN_OUTPUT]   <= slot_present && !is_ref && valid_after;
                    state               <= ROUTINE;
                end
                ROUTINE: begin
                    if (!routine_active) begin
                        if (plan != 5'd0) begin
                            routine_active <= 1'b1;
                            routine        <= first_routine;
                            pc             <= entry;
                        end else begin
                            state <= SLOT_STORE;
                        end
                    end else if (op_done) begin
                        if (op_last) begin
                            routine_active <= 1'b0;
                            plan           <= plan & ~routine;
                        end else begin
                            pc <= pc + 6'd1;
                        end
                    end
                end
                SLOT_STORE: begin
                    if (slot_present) begin
                        out_valid <= 1'b1;
                        state     <= SLOT_EMIT;
                    end else if (slot == 3'd7) begin
                        state <= OCCASION_END;
                    end else begin
                        slot  <= slot + 3'd1;
                        state <= SLOT_LOAD;
                    end
                end
                SLOT_EMIT: begin
                    if (out_ready) begin
                        out_valid     <= 1'b0;
                        occasion_done <= last_present;
                        if (slot == 3'd7) begin
                            state <= OCCASION_END;
                        end else begin
                            slot  <= slot + 3'd1;
                            state <= SLOT_LOAD;
                        end
                    end
                end
                default: begin
                    // an occasion without a present slot has no word
                    occasion_done <= (occasion_present == 8'd0);
                    process_bank  <= !process_bank;
                    state         <= IDLE;
                end
            endcase
        end
    end

    assign release_bank = (state == OCCASION_END);

    // Word of the current slot
    always_ff @(posedge gated_clk) begin
        if (state == SLOT_STORE) begin
            out_word[31:0]  <= (!is_ref && work_valid) ? out_value : 32'd0;
            out_word[47:32] <= (slot_npaths != 3'd0) ? slot_phase : 16'd0;
            out_word[53:48] <= (slot_npaths != 3'd0) ? slot_delay : 6'd0;
            out_word[56:54] <= slot;
            out_word[59:57] <= slot_npaths;
            out_word[60]    <= is_ref;
            out_word[61]    <= !is_ref && work_valid;
            out_word[62]    <= (slot_npaths == 3'd0);
            out_word[63]    <= !ref_usable;
        end
    end

    // ------------------------------------------------------------------------
    // Working registers and track store
    // ------------------------------------------------------------------------

    always_ff @(posedge gated_clk) begin
        case (state)
            SLOT_LOAD: begin
                work_valid  <= track_valid[slot];
                work_ref    <= track_ref[slot];
                work_cycles <= track_cycles[slot];
                work_phase  <= track_phase[slot];
                work_rate   <= track_rate[slot];
                work_p11    <= track_p11[slot];
                work_p12    <= track_p12[slot];
                work_p22    <= track_p22[slot];
                difference  <= slot_phase - ref_phase;
            end
            SLOT_PLAN: begin
                work_measured <= measured_fraction(difference);
                if (restart) begin
                    work_valid  <= 1'b1;
                    work_ref    <= ref_slot;
                    work_cycles <= 16'd0;
                end
            end
            ROUTINE: begin
                if (op_done) begin
                    case (op_code)
                        OP_ADD_CYCLES: work_cycles <= work_cycles + aux_whole[15:0];
                        OP_UNWRAP:     out_value   <= {work_cycles, 16'd0} + aux_whole;
                        default: begin
                            case (op_dest)
                                PHASE:   work_phase       <= result_value;
                                RATE:    work_rate        <= result_value;
                                P11:     work_p11         <= result_value;
                                P12:     work_p12         <= result_value;
                                P22:     work_p22         <= result_value;
                                ERROR:     work_error     <= result_value;
                                WHOLE:   work_whole       <= result_value;
                                INVERSE:     work_inverse <= result_value;
                                TEMP:     work_temp       <= result_value;
                                default: begin
                                end
                            endcase
                        end
                    endcase
                end
            end
            default: begin
            end
        endcase
    end

    always_ff @(posedge gated_clk) begin
        if (rst) begin
            track_valid <= 8'd0;
        end else if (state == SLOT_STORE) begin
            // The reference slot cannot be measured against itself, so its track is
            // dropped and restarts when the slot is next measured
            track_valid[slot] <= work_valid && !is_ref;
        end
    end

    // Each track has its own clock gate too
    for (genvar t = 0; t < 8; t++) begin : track_store
        logic track_clk;

        cpm_clock_gate track_gate (
            .clk        (gated_clk),
            .enable     (rst || (state == SLOT_STORE && slot == 3'(t))),
            .test_enable(scan_en),
            .gated_clk  (track_clk)
        );

        logic [2:0]  ref_slot_q;
        logic [15:0] cycles_q;
        logic [31:0] phase_q;
        logic [31:0] rate_q;
        logic [31:0] p11_q;
        logic [31:0] p12_q;
        logic [31:0] p22_q;

        always_ff @(posedge track_clk) begin
            ref_slot_q <= work_ref;
            cycles_q   <= work_cycles;
            phase_q    <= work_phase;
            rate_q     <= work_rate;
            p11_q      <= work_p11;
            p12_q      <= work_p12;
            p22_q      <= work_p22;
        end

        assign track_ref[t]    = ref_slot_q;
        assign track_cycles[t] = cycles_q;
        assign track_phase[t]  = phase_q;
        assign track_rate[t]   = rate_q;
        assign track_p11[t]    = p11_q;
        assign track_p12[t]    = p12_q;
        assign track_p22[t]    = p22_q;
    end

endmodule
