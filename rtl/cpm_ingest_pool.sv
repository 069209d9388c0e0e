// ----------------------------------------------------------------------------
// cpm_ingest_pool.sv
// Macro ownership states for ingest and engine
// ----------------------------------------------------------------------------
module cpm_ingest_pool (
  input  logic       clk,
  input  logic       rst,

  // ingest side
  input  logic       allocate,
  input  logic       complete,
  input  logic       drop,
  input  logic [2:0] filling_macro,
  output logic       any_free,
  output logic [2:0] free_macro,
  output logic       any_free_next,

  // engine side
  input  logic       take,
  input  logic [2:0] take_macro,
  input  logic       release_valid,
  input  logic [2:0] release_macro
);

  localparam int MACROS = 8;

  typedef enum logic [1:0] {
    FREE    = 2'd0,
    FILLING = 2'd1,
    FULL    = 2'd2,
    ACTIVE  = 2'd3
  } macro_state_t;

  macro_state_t [MACROS-1:0] state_q;
  logic         [MACROS-1:0] free;
  logic         [MACROS-1:0] free_next;

  // ==========================================================================
  // Lowest free macro
  // ==========================================================================
  always_comb begin
    free_macro = 3'd0;
    for (int m = MACROS - 1; m >= 0; m--) begin
      free[m] = (state_q[m] == FREE);
      if (free[m])
        free_macro = 3'(m);
    end
  end

  assign any_free = |free;

  // ==========================================================================
  // State updates
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (rst) begin
      state_q <= {MACROS{FREE}};
    end else begin
      for (int m = 0; m < MACROS; m++) begin
        if (allocate && free_macro == 3'(m))
          state_q[m] <= FILLING;
        else if (complete && filling_macro == 3'(m))
          state_q[m] <= FULL;
        else if (drop && filling_macro == 3'(m))
          state_q[m] <= FREE;
        else if (take && take_macro == 3'(m))
          state_q[m] <= ACTIVE;
        else if (release_valid && release_macro == 3'(m))
          state_q[m] <= FREE;
      end
    end
  end

  always_comb begin
    for (int m = 0; m < MACROS; m++)
      free_next[m] = (free[m] && !(allocate && free_macro == 3'(m)))
                   || (drop && filling_macro == 3'(m))
                   || (release_valid && release_macro == 3'(m));
  end

  assign any_free_next = |free_next;

  // ==========================================================================
  // Ownership checks
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst) begin
      if (allocate)
        assert (any_free) else $error("macro allocated with none free");
      if (complete)
        assert (state_q[filling_macro] == FILLING) else $error("completed macro was not filling");
      if (take)
        assert (state_q[take_macro] == FULL) else $error("engine took a macro that was not full");
      if (release_valid)
        assert (state_q[release_macro] == ACTIVE) else $error("engine released a macro it did not hold");
    end
  end

endmodule
