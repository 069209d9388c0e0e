// ----------------------------------------------------------------------------
// ICGx1_ASAP7_75t_R.v
// Simulation model of the kit integrated clock gate
// ----------------------------------------------------------------------------
module ICGx1_ASAP7_75t_R (
  output wire GCLK,
  input  wire ENA,
  input  wire SE,
  input  wire CLK
);

  reg enable_latched;

  // Plain Verilog keeps the model readable by Icarus without SystemVerilog
  // options, so the intended latch is waived for Verilator instead.
  /* verilator lint_off LATCH */
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latched = ENA | SE;
  /* verilator lint_on LATCH */

  assign GCLK = CLK & enable_latched;

endmodule
