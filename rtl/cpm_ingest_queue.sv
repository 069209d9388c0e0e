// ----------------------------------------------------------------------------
// cpm_ingest_queue.sv
// Fill-order queue from ingest to the engine
// ----------------------------------------------------------------------------
module cpm_ingest_queue #(
  parameter int DEPTH = 16,
  parameter int WIDTH = 7
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             push,
  input  logic [WIDTH-1:0] push_entry,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_entry,
  output logic             full
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [DEPTH-1:0][WIDTH-1:0] entries_q;
  logic [POINTER_BITS-1:0]     write_pointer_q;
  logic [POINTER_BITS-1:0]     read_pointer_q;
  logic [POINTER_BITS:0]       count_q;

  assign head_valid = (count_q != '0);
  assign full       = (count_q == (POINTER_BITS + 1)'(DEPTH));
  assign head_entry = entries_q[read_pointer_q];

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer_q <= '0;
      read_pointer_q  <= '0;
      count_q         <= '0;
    end else begin
      if (push)
        write_pointer_q <= write_pointer_q + 1'b1;
      if (pop)
        read_pointer_q <= read_pointer_q + 1'b1;
      if (push && !pop)
        count_q <= count_q + 1'b1;
      else if (pop && !push)
        count_q <= count_q - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (push)
      entries_q[write_pointer_q] <= push_entry;
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      if (push)
        assert (!full || pop) else $error("fill-order queue overflow");
      if (pop)
        assert (head_valid) else $error("fill-order queue underflow");
    end
  end

endmodule
