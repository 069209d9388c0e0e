// ----------------------------------------------------------------------------
// cpm_sram.sv
// Wrapper of one 256x64 single-port macro
// ----------------------------------------------------------------------------
module cpm_sram (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  // chip enable held off during scan shift
  logic chip_enable;

  assign chip_enable = ce & ~scan_en;

  fakeram_256x64 macro (
    .rd_out  (rdata),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (clk),
    .ce_in   (chip_enable)
  );

endmodule
