// ----------------------------------------------------------------------------
// cpm_sync.sv
// Two-flop synchronizer for one level signal
// ----------------------------------------------------------------------------
module cpm_sync (
  input  logic clk,
  input  logic async_in,
  output logic sync_out
);

  // The stages carry no reset: after any reset they already show the
  // level of the source, which the handshakes rely on.
  logic stage1_q;
  logic stage2_q;

  always_ff @(posedge clk) begin
    stage1_q <= async_in;
    stage2_q <= stage1_q;
  end

  assign sync_out = stage2_q;

endmodule
