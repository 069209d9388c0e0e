// ----------------------------------------------------------------------------
// cpm_engine.sv
// Station sequencer: sweeps, picks, refits, updates and phase
// ----------------------------------------------------------------------------

module cpm_engine #(
    parameter int LANES = 4
) (
    input  logic        clk,
    input  logic        rst,
    input  logic        scan_en,

    // fill-order queue
    input  logic        q_valid,
    output logic        q_ready,
    input  logic        q_marker,
    input  logic [2:0]  q_macro,
    input  logic [2:0]  q_slot,

    // macro pool
    output logic        release_valid,
    output logic [2:0]  release_macro,

    // memory bank port
    output logic        eng_ce,
    output logic        eng_we,
    output logic [2:0]  eng_macro,
    output logic [7:0]  eng_addr,
    output logic [63:0] eng_wdata,
    input  logic [63:0] rd_word,

    // settings snapshot
    output logic        cfg_request,
    input  logic        cfg_done,
    input  logic [2:0]  cfg_ref_slot,
    input  logic [2:0]  cfg_max_paths,
    input  logic [31:0] cfg_threshold,
    input  logic [31:0] cfg_ratio,
    input  logic [31:0] cfg_q_phase,
    input  logic [31:0] cfg_q_rate,
    input  logic [31:0] cfg_r_meas,

    // results to the Kalman unit
    output logic        res_valid,
    input  logic        res_ready,
    output logic        res_marker,
    output logic [2:0]  res_slot,
    output logic [2:0]  res_npaths,
    output logic [5:0]  res_delay,
    output logic [15:0] res_phase,
    output logic [2:0]  res_ref_slot,
    output logic [31:0] res_q_phase,
    output logic [31:0] res_q_rate,
    output logic [31:0] res_r_meas,

    output logic        busy
);

    localparam int PASSES = (64 + LANES - 1) / LANES;
    localparam logic [4:0] LAST_PASS = 5'(PASSES - 1);
    localparam logic [6:0] LANE_STEP = 7'(LANES);

    typedef enum logic [3:0] {
        IDLE,
        CONFIG,
        START,
        SWEEP,
        UPDATE,
        PICK,
        REFIT,
        SELECT,
        CORDIC,
        RESULT,
        MARKER
    } state_t;

    state_t state;

    logic             occasion_open;
    logic [2:0]       macro;
    logic [2:0]       slot;
    logic [4:0]       pass;
    logic [6:0]       base;
    logic [7:0]       addr;

    logic             pick_valid;
    logic             pick_accept;
    logic [2:0]       path_count;
    logic [3:0][5:0]  path_delay;
    logic [3:0][39:0] path_corr_i;
    logic [3:0][39:0] path_corr_q;

    logic             solve_start;
    logic             select_start;
    logic             refit_done;
    logic [3:0][15:0] gain_fx_i;
    logic [3:0][15:0] gain_fx_q;
    logic [1:0]       first_index;
    logic [31:0]      first_gain_re;
    logic [31:0]      first_gain_im;

    logic             cordic_start;
    logic             cordic_done;
    logic [15:0]      cordic_phase;

    logic             update_start;
    logic             update_done;
    logic             update_read;
    logic             update_write;
    logic [7:0]       update_addr;
    logic [63:0]      update_wdata;
    logic             update_beat_valid;
    logic             update_beat_first;
    logic             update_beat_last;
    logic [31:0]      update_beat_data;

    logic             sweep_read;
    logic             station_start;
    logic             pass_end;
    logic             sweep_end;
    logic             paths_full;

    assign q_ready = state == IDLE;
    assign busy = state != IDLE;
    assign sweep_read = state == SWEEP;
    assign station_start = state == START;
    assign pass_end = addr == 8'd255;
    assign sweep_end = pass_end && pass == LAST_PASS;
    assign paths_full = path_count == cfg_max_paths || path_count == 3'd4;

    // ------------------------------------------------------------------------
    // Sequencer
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (rst) begin
            state <= IDLE;
            occasion_open <= 1'b0;
            cfg_request <= 1'b0;
            solve_start <= 1'b0;
            select_start <= 1'b0;
            cordic_start <= 1'b0;
            update_start <= 1'b0;
            res_valid <= 1'b0;
            release_valid <= 1'b0;
        end else begin
            cfg_request <= 1'b0;
            solve_start <= 1'b0;
            select_start <= 1'b0;
            cordic_start <= 1'b0;
            update_start <= 1'b0;
            release_valid <= 1'b0;
            case (state)
                IDLE: begin
                    if (q_valid && q_marker) begin
                        // an occasion without a station sends no marker
                        if (occasion_open) begin
                            occasion_open <= 1'b0;
                            res_valid <= 1'b1;
                            state <= MARKER;
                        end
                    end else if (q_valid) begin
                        if (occasion_open) begin
                            state <= START;
                        end else begin
                            cfg_request <= 1'b1;
                            state <= CONFIG;
                        end
                    end
                end
                CONFIG: begin
                    if (cfg_done) begin
                        occasion_open <= 1'b1;
                        state <= START;
                    end
                end
                START: begin
                    state <= SWEEP;
                end
                SWEEP: begin
                    if (sweep_end) begin
                        state <= PICK;
                    end
                end
                UPDATE: begin
                    if (update_done) begin
                        state <= SWEEP;
                    end
                end
                PICK: begin
                    if (pick_valid) begin
                        if (pick_accept) begin
                            solve_start <= 1'b1;
                            state <= REFIT;
                        end else if (path_count == 3'd0) begin
                            res_valid <= 1'b1;
                            state <= RESULT;
                        end else begin
                            select_start <= 1'b1;
                            state <= SELECT;
                        end
                    end
                end
                REFIT: begin
                    if (refit_done) begin
                        if (paths_full) begin
                            select_start <= 1'b1;
                            state <= SELECT;
                        end else begin
                            update_start <= 1'b1;
                            state <= UPDATE;
                        end
                    end
                end
                SELECT: begin
                    if (refit_done) begin
                        cordic_start <= 1'b1;
                        state <= CORDIC;
                    end
                end
                CORDIC: begin
                    if (cordic_done) begin
                        res_valid <= 1'b1;
                        state <= RESULT;
                    end
                end
                RESULT: begin
                    // the macro stays taken until the result is accepted
                    if (res_ready) begin
                        res_valid <= 1'b0;
                        release_valid <= 1'b1;
                        state <= IDLE;
                    end
                end
                MARKER: begin
                    if (res_ready) begin
                        res_valid <= 1'b0;
                        state <= IDLE;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Station, pass and address registers
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (state == IDLE && q_valid && !q_marker) begin
            macro <= q_macro;
            slot <= q_slot;
        end
    end

    // The first sweep starts at pass 0; later sweeps continue at pass 1 after
    // the update pass, which serves as their pass 0.
    always_ff @(posedge clk) begin
        if (station_start) begin
            pass <= 5'd0;
            base <= 7'd0;
            addr <= 8'd0;
        end else if (update_start) begin
            pass <= 5'd1;
            base <= LANE_STEP;
            addr <= 8'd0;
        end else if (sweep_read) begin
            addr <= addr + 8'd1;
            if (pass_end) begin
                pass <= pass + 5'd1;
                base <= base + LANE_STEP;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Bank port
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (rst) begin
            eng_ce <= 1'b0;
            eng_we <= 1'b0;
        end else begin
            eng_ce <= sweep_read | update_read | update_write;
            eng_we <= update_write;
        end
    end

    always_ff @(posedge clk) begin
        eng_macro <= macro;
        if (sweep_read) begin
            eng_addr <= addr;
        end else if (update_read || update_write) begin
            eng_addr <= update_addr;
        end
        if (update_write) begin
            eng_wdata <= update_wdata;
        end
    end

    assign release_macro = macro;

    // ------------------------------------------------------------------------
    // Read tags, aligned with rd_word
    // ------------------------------------------------------------------------

    // A read request leaves the port flops one cycle after it is set up here,
    // and its word arrives two cycles after that.
    logic [2:0]      tag_valid;
    logic [2:0]      tag_first;
    logic [2:0]      tag_last;
    logic [2:0]      tag_final;
    logic [2:0][6:0] tag_base;

    always_ff @(posedge clk) begin
        if (rst) begin
            tag_valid <= '0;
        end else begin
            tag_valid <= {tag_valid[1:0], sweep_read};
        end
    end

    always_ff @(posedge clk) begin
        tag_first <= {tag_first[1:0], addr == 8'd0};
        tag_last <= {tag_last[1:0], pass_end};
        tag_final <= {tag_final[1:0], pass == LAST_PASS};
        tag_base <= {tag_base[1:0], base};
    end

    // ------------------------------------------------------------------------
    // Lanes, peak picker and residual update
    // ------------------------------------------------------------------------

    logic                   result_valid;
    logic                   result_final;
    logic [6:0]             result_base;
    logic [LANES-1:0][39:0] result_i;
    logic [LANES-1:0][39:0] result_q;

    cpm_lane_bank #(
        .LANES(LANES)
    ) lane_bank (
        .clk         (clk),
        .rst         (rst),
        .scan_en     (scan_en),
        .read_valid  (tag_valid[2]),
        .read_first  (tag_first[2]),
        .read_last   (tag_last[2]),
        .read_final  (tag_final[2]),
        .read_base   (tag_base[2]),
        .rd_word     (rd_word),
        .update_valid(update_beat_valid),
        .update_first(update_beat_first),
        .update_last (update_beat_last),
        .update_data (update_beat_data),
        .result_valid(result_valid),
        .result_final(result_final),
        .result_base (result_base),
        .result_i    (result_i),
        .result_q    (result_q)
    );

    cpm_peak #(
        .LANES(LANES)
    ) peak (
        .clk          (clk),
        .rst          (rst),
        .scan_en      (scan_en),
        .station_start(station_start),
        .threshold    (cfg_threshold),
        .result_valid (result_valid),
        .result_final (result_final),
        .result_base  (result_base),
        .result_i     (result_i),
        .result_q     (result_q),
        .pick_valid   (pick_valid),
        .pick_accept  (pick_accept),
        .path_count   (path_count),
        .path_delay   (path_delay),
        .path_corr_i  (path_corr_i),
        .path_corr_q  (path_corr_q)
    );

    cpm_update update (
        .clk        (clk),
        .rst        (rst),
        .scan_en    (scan_en),
        .start      (update_start),
        .path_count (path_count),
        .path_delay (path_delay),
        .gain_i     (gain_fx_i),
        .gain_q     (gain_fx_q),
        .port_read  (update_read),
        .port_write (update_write),
        .port_addr  (update_addr),
        .port_wdata (update_wdata),
        .rd_word    (rd_word),
        .beat_valid (update_beat_valid),
        .beat_first (update_beat_first),
        .beat_last  (update_beat_last),
        .beat_data  (update_beat_data),
        .done       (update_done)
    );

    // ------------------------------------------------------------------------
    // Refit and CORDIC
    // ------------------------------------------------------------------------

    // Both gates stay open for two cycles after the unit leaves its state, so
    // that a done pulse is cleared and the unit settles before it is frozen.
    logic       refit_clk;
    logic       cordic_clk;
    logic [1:0] refit_tail;
    logic [1:0] cordic_tail;
    logic       refit_active;
    logic       cordic_active;

    assign refit_active = state == REFIT || state == SELECT;
    assign cordic_active = state == CORDIC;

    always_ff @(posedge clk) begin
        if (rst) begin
            refit_tail <= '0;
            cordic_tail <= '0;
        end else begin
            refit_tail <= {refit_tail[0], refit_active};
            cordic_tail <= {cordic_tail[0], cordic_active};
        end
    end

    cpm_clock_gate refit_gate (
        .clk        (clk),
        .enable     (rst | refit_active | (|refit_tail)),
        .test_enable(scan_en),
        .gated_clk  (refit_clk)
    );

    cpm_clock_gate cordic_gate (
        .clk        (clk),
        .enable     (rst | cordic_active | (|cordic_tail)),
        .test_enable(scan_en),
        .gated_clk  (cordic_clk)
    );

    cpm_refit refit (
        .clk          (refit_clk),
        .rst          (rst),
        .scan_en      (scan_en),
        .solve_start  (solve_start),
        .npaths       (path_count),
        .delays       (path_delay),
        .corr_i       (path_corr_i),
        .corr_q       (path_corr_q),
        .select_start (select_start),
        .ratio        (cfg_ratio),
        .done         (refit_done),
        .gain_fx_i    (gain_fx_i),
        .gain_fx_q    (gain_fx_q),
        .first_index  (first_index),
        .first_gain_re(first_gain_re),
        .first_gain_im(first_gain_im)
    );

    cpm_cordic cordic (
        .clk    (cordic_clk),
        .rst    (rst),
        .start  (cordic_start),
        .gain_re(first_gain_re),
        .gain_im(first_gain_im),
        .delay  (path_delay[first_index]),
        .done   (cordic_done),
        .phase  (cordic_phase)
    );

    // ------------------------------------------------------------------------
    // Result word
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (state == IDLE && q_valid && q_marker) begin
            res_marker <= 1'b1;
            res_slot <= 3'd0;
            res_npaths <= 3'd0;
            res_delay <= 6'd0;
            res_phase <= 16'd0;
        end else if (state == PICK && pick_valid && !pick_accept && path_count == 3'd0) begin
            res_marker <= 1'b0;
            res_slot <= slot;
            res_npaths <= 3'd0;
            res_delay <= 6'd0;
            res_phase <= 16'd0;
        end else if (state == CORDIC && cordic_done) begin
            res_marker <= 1'b0;
            res_slot <= slot;
            res_npaths <= path_count;
            res_delay <= path_delay[first_index];
            res_phase <= cordic_phase;
        end
    end

    // The Kalman settings ride on the marker, from the snapshot of its occasion.
    always_ff @(posedge clk) begin
        if (state == IDLE && q_valid && q_marker) begin
            res_ref_slot <= cfg_ref_slot;
            res_q_phase <= cfg_q_phase;
            res_q_rate <= cfg_q_rate;
            res_r_meas <= cfg_r_meas;
        end
    end

endmodule
