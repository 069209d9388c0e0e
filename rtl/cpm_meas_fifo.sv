// ----------------------------------------------------------------------------
// cpm_meas_fifo.sv
// Eight-entry measurement queue with registered outputs
// ----------------------------------------------------------------------------
module cpm_meas_fifo (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic [63:0] in_word,

  output logic        meas_valid,
  input  logic        meas_ready,
  output logic [63:0] meas_data
);

  // The output register is the first of the eight entries, and the other
  // seven wait in a small ring behind it.
  localparam int RING = 7;

  // ==========================================================================
  // Unit clock gate
  // ==========================================================================
  logic unit_clk;

  cpm_clock_gate unit_gate (
    .clk         (clk),
    .enable      (rst | in_valid | meas_valid),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // ==========================================================================
  // Ring behind the output register
  // ==========================================================================
  logic [RING-1:0][63:0] ring_q;
  logic [2:0]            write_pointer_q;
  logic [2:0]            read_pointer_q;
  logic [2:0]            ring_count_q;

  logic push;
  logic pop;
  logic refill;
  logic ring_write;
  logic ring_read;

  // in_ready comes from flops only, so meas_ready never reaches the producer
  assign in_ready   = !(meas_valid && ring_count_q == 3'(RING));
  assign push       = in_valid & in_ready;
  assign pop        = meas_valid & meas_ready;
  assign refill     = !meas_valid || pop;
  assign ring_read  = refill && (ring_count_q != 3'd0);
  assign ring_write = push && !(refill && ring_count_q == 3'd0);

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      write_pointer_q <= 3'd0;
      read_pointer_q  <= 3'd0;
      ring_count_q    <= 3'd0;
    end else begin
      if (ring_write)
        write_pointer_q <= (write_pointer_q == 3'(RING - 1)) ? 3'd0 : write_pointer_q + 3'd1;
      if (ring_read)
        read_pointer_q <= (read_pointer_q == 3'(RING - 1)) ? 3'd0 : read_pointer_q + 3'd1;
      if (ring_write && !ring_read)
        ring_count_q <= ring_count_q + 3'd1;
      else if (ring_read && !ring_write)
        ring_count_q <= ring_count_q - 3'd1;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (ring_write)
      ring_q[write_pointer_q] <= in_word;
  end

  // ==========================================================================
  // Output register
  // ==========================================================================
  always_ff @(posedge unit_clk) begin
    if (rst) begin
      meas_valid <= 1'b0;
      meas_data  <= 64'd0;
    end else if (refill) begin
      if (ring_read) begin
        meas_valid <= 1'b1;
        meas_data  <= ring_q[read_pointer_q];
      end else if (push) begin
        meas_valid <= 1'b1;
        meas_data  <= in_word;
      end else begin
        meas_valid <= 1'b0;
      end
    end
  end

endmodule
