// ----------------------------------------------------------------------------
// cpm_bank.sv
// Eight macros, port multiplexers and read broadcast register
// ----------------------------------------------------------------------------
module cpm_bank (
  input  logic        clk,
  input  logic        scan_en,

  // ingest write port
  input  logic        ing_ce,
  input  logic        ing_we,
  input  logic [2:0]  ing_macro,
  input  logic [7:0]  ing_addr,
  input  logic [63:0] ing_wdata,

  // engine port
  input  logic        eng_ce,
  input  logic        eng_we,
  input  logic [2:0]  eng_macro,
  input  logic [7:0]  eng_addr,
  input  logic [63:0] eng_wdata,
  output logic [63:0] rd_word
);

  localparam int MACROS = 8;

  logic [MACROS-1:0]       macro_ce;
  logic [MACROS-1:0]       macro_we;
  logic [MACROS-1:0][7:0]  macro_addr;
  logic [MACROS-1:0][63:0] macro_wdata;
  logic [MACROS-1:0][63:0] macro_rdata;

  // ==========================================================================
  // Port multiplexers
  // ==========================================================================
  // Ingest and engine never own the same macro, so ingest simply takes
  // precedence on the one it is filling.
  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    logic ingest_select;
    logic engine_select;

    assign ingest_select  = ing_ce & (ing_macro == 3'(m));
    assign engine_select  = eng_ce & (eng_macro == 3'(m));

    assign macro_ce[m]    = ingest_select | engine_select;
    assign macro_we[m]    = ingest_select ? ing_we    : eng_we;
    assign macro_addr[m]  = ingest_select ? ing_addr  : eng_addr;
    assign macro_wdata[m] = ingest_select ? ing_wdata : eng_wdata;

    cpm_sram sram (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (macro_ce[m]),
      .we      (macro_we[m]),
      .addr    (macro_addr[m]),
      .wdata   (macro_wdata[m]),
      .rdata   (macro_rdata[m])
    );
  end

  // ==========================================================================
  // Broadcast register
  // ==========================================================================
  // The read flag needs no reset because eng_ce comes from a reset flop and
  // clears it one edge into any compute reset.
  logic       read_pending_q;
  logic [2:0] read_macro_q;

  always_ff @(posedge clk) begin
    read_pending_q <= eng_ce & ~eng_we;
    read_macro_q   <= eng_macro;
  end

  always_ff @(posedge clk) begin
    if (read_pending_q)
      rd_word <= macro_rdata[read_macro_q];
  end

endmodule
