// ----------------------------------------------------------------------------
// cpm_reset_sync.sv
// Reset input synchronizer, synchronous active-high output
// ----------------------------------------------------------------------------
module cpm_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  output logic reset
);

  // The raw input feeds only the first stage, so assertion and release both
  // reach the domain two edges later as an ordinary synchronous reset.
  logic stage1_n_q;
  logic stage2_n_q;

  always_ff @(posedge clk) begin
    stage1_n_q <= reset_n_in;
    stage2_n_q <= stage1_n_q;
  end

  assign reset = ~stage2_n_q;

endmodule
