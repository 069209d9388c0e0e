// ----------------------------------------------------------------------------
// cpm_engine.sv
// Behavioural engine stand-in for infrastructure benches
// ----------------------------------------------------------------------------
/* verilator lint_off UNUSEDPARAM */
module cpm_engine #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        q_valid,
  output logic        q_ready,
  input  logic        q_marker,
  input  logic [2:0]  q_macro,
  input  logic [2:0]  q_slot,

  output logic        release_valid,
  output logic [2:0]  release_macro,

  output logic        eng_ce,
  output logic        eng_we,
  output logic [2:0]  eng_macro,
  output logic [7:0]  eng_addr,
  output logic [63:0] eng_wdata,
  input  logic [63:0] rd_word,

  output logic        cfg_request,
  input  logic        cfg_done,
  input  logic [2:0]  cfg_ref_slot,
  input  logic [2:0]  cfg_max_paths,
  input  logic [31:0] cfg_threshold,
  input  logic [31:0] cfg_ratio,
  input  logic [31:0] cfg_q_phase,
  input  logic [31:0] cfg_q_rate,
  input  logic [31:0] cfg_r_meas,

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

  // The stand-in reads subcarriers 0 and 255, rewrites the residual of
  // subcarrier 1 and reads it back, then reports a result built from the
  // words it read after a fixed delay. A read issued at edge E is taken
  // from rd_word at edge E + 3.
  localparam int WORK_CYCLES = 48;

  typedef enum logic [2:0] {IDLE, CONFIG, ACCESS, WORK, RESULT, MARKER} state_t;

  state_t      state;
  logic [2:0]  macro;
  logic [2:0]  slot;
  logic        configured;
  logic [3:0]  stations;
  logic [4:0]  step;
  logic [7:0]  wait_count;
  logic [63:0] word_first;
  logic [63:0] word_last;
  logic [63:0] word_second;

  assign q_ready = (state == IDLE);
  assign busy    = (state != IDLE);

  always_ff @(posedge clk) begin
    if (rst) begin
      state         <= IDLE;
      configured    <= 1'b0;
      stations      <= 4'd0;
      cfg_request   <= 1'b0;
      release_valid <= 1'b0;
      eng_ce        <= 1'b0;
      res_valid     <= 1'b0;
    end else begin
      cfg_request   <= 1'b0;
      release_valid <= 1'b0;
      eng_ce        <= 1'b0;
      case (state)
        IDLE: if (q_valid) begin
          if (q_marker) begin
            if (stations != 4'd0) begin
              state      <= MARKER;
              res_valid  <= 1'b1;
              res_marker <= 1'b1;
            end
          end else begin
            macro <= q_macro;
            slot  <= q_slot;
            step  <= 5'd0;
            if (!configured) begin
              cfg_request <= 1'b1;
              state       <= CONFIG;
            end else begin
              state <= ACCESS;
            end
          end
        end
        CONFIG: if (cfg_done) begin
          configured <= 1'b1;
          state      <= ACCESS;
        end
        ACCESS: begin
          step <= step + 5'd1;
          case (step)
            5'd0: begin eng_ce <= 1'b1; eng_we <= 1'b0; eng_macro <= macro; eng_addr <= 8'd0;   end
            5'd1: begin eng_ce <= 1'b1; eng_we <= 1'b0; eng_macro <= macro; eng_addr <= 8'd255; end
            5'd3: word_first <= rd_word;
            5'd4: begin
              word_last <= rd_word;
              eng_ce    <= 1'b1;
              eng_we    <= 1'b1;
              eng_macro <= macro;
              eng_addr  <= 8'd1;
              eng_wdata <= {32'h0000_0000, 32'hDEAD_BEEF};
            end
            5'd5: begin eng_ce <= 1'b1; eng_we <= 1'b0; eng_macro <= macro; eng_addr <= 8'd1; end
            5'd8: begin
              word_second <= rd_word;
              wait_count  <= 8'(WORK_CYCLES);
              state       <= WORK;
            end
            default: ;
          endcase
        end
        WORK: begin
          wait_count <= wait_count - 8'd1;
          if (wait_count == 8'd0) begin
            state      <= RESULT;
            res_valid  <= 1'b1;
            res_marker <= 1'b0;
            res_slot   <= slot;
            res_npaths <= cfg_max_paths;
            res_delay  <= word_first[37:32];
            res_phase  <= word_first[15:0] + word_last[31:16];
          end
        end
        RESULT: if (res_ready) begin
          res_valid     <= 1'b0;
          release_valid <= 1'b1;
          release_macro <= macro;
          stations      <= stations + 4'd1;
          state         <= IDLE;
        end
        MARKER: if (res_ready) begin
          res_valid  <= 1'b0;
          res_marker <= 1'b0;
          configured <= 1'b0;
          stations   <= 4'd0;
          state      <= IDLE;
        end
        default: state <= IDLE;
      endcase
    end
  end

  assign res_ref_slot = cfg_ref_slot;
  assign res_q_phase  = cfg_q_phase;
  assign res_q_rate   = cfg_q_rate;
  assign res_r_meas   = cfg_r_meas;

  // the residual rewrite must read back and leave the original intact
  always_ff @(posedge clk) begin
    if (!rst && state == WORK && wait_count == 8'(WORK_CYCLES))
      assert (word_second[31:0] == 32'hDEAD_BEEF && word_second[63:32] == 32'h0000_0000)
        else $error("engine stand-in: rewritten word reads back as %h", word_second);
  end

endmodule
