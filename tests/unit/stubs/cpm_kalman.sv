// ----------------------------------------------------------------------------
// cpm_kalman.sv
// Behavioural Kalman unit stand-in for infrastructure benches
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

  // One result bank. Words leave in slot order with the phase differenced
  // against the reference slot and no tracking.
  logic [7:0]       present;
  logic [7:0][2:0]  npaths;
  logic [7:0][5:0]  delay;
  logic [7:0][15:0] phase;
  logic [2:0]       ref_slot;
  logic             emitting;
  logic [3:0]       slot;

  logic             reference_usable;
  logic [15:0]      difference;

  assign res_ready        = !emitting;
  assign reference_usable = present[ref_slot] && (npaths[ref_slot] != 3'd0);
  assign difference       = phase[slot[2:0]] - phase[ref_slot];

  always_comb begin
    out_word        = 64'd0;
    out_word[63]    = !reference_usable;
    out_word[62]    = (npaths[slot[2:0]] == 3'd0);
    out_word[60]    = (slot[2:0] == ref_slot);
    out_word[59:57] = npaths[slot[2:0]];
    out_word[56:54] = slot[2:0];
    out_word[53:48] = delay[slot[2:0]];
    out_word[47:32] = phase[slot[2:0]];
    out_word[31:0]  = (reference_usable && slot[2:0] != ref_slot) ? {difference, 16'd0} : 32'd0;
  end

  assign out_valid = emitting && !slot[3] && present[slot[2:0]];

  always_ff @(posedge clk) begin
    if (rst) begin
      present       <= 8'd0;
      emitting      <= 1'b0;
      occasion_done <= 1'b0;
      slot          <= 4'd0;
    end else begin
      occasion_done <= 1'b0;
      if (!emitting) begin
        if (res_valid && res_marker) begin
          ref_slot <= res_ref_slot;
          emitting <= 1'b1;
          slot     <= 4'd0;
        end else if (res_valid) begin
          present[res_slot] <= 1'b1;
          npaths[res_slot]  <= res_npaths;
          delay[res_slot]   <= res_delay;
          phase[res_slot]   <= res_phase;
        end
      end else if (slot[3]) begin
        emitting      <= 1'b0;
        occasion_done <= 1'b1;
        present       <= 8'd0;
      end else if (!present[slot[2:0]] || out_ready) begin
        slot <= slot + 4'd1;
      end
    end
  end

endmodule
