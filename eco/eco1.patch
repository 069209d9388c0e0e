# ----------------------------------------------------------------------------
# eco1.patch
# ECO 1: registers that nothing reads, removed
# ----------------------------------------------------------------------------
#
# Applied by make eco1_rtl to a copy of rtl/ in build/agadir_cpm_eco1.
# The peak unit loses pick_delay and pick_metric, which the engine never
# read, and the refit unit loses fma_valid and its FMA instance's valid
# pipeline, whose out_valid it never read. The Kalman filter's FMA instance
# keeps the default WITH_VALID = 1 and is unchanged.

--- rtl/cpm_engine.sv
+++ rtl/cpm_engine.sv
@@ -85,8 +85,6 @@
 
     logic             pick_valid;
     logic             pick_accept;
-    logic [5:0]       pick_delay;
-    logic [31:0]      pick_metric;
     logic [2:0]       path_count;
     logic [3:0][5:0]  path_delay;
     logic [3:0][39:0] path_corr_i;
@@ -381,8 +379,6 @@
         .result_q     (result_q),
         .pick_valid   (pick_valid),
         .pick_accept  (pick_accept),
-        .pick_delay   (pick_delay),
-        .pick_metric  (pick_metric),
         .path_count   (path_count),
         .path_delay   (path_delay),
         .path_corr_i  (path_corr_i),
--- rtl/cpm_fma.sv
+++ rtl/cpm_fma.sv
@@ -3,7 +3,11 @@
 // FP32 fused multiply-add, five-stage pipeline
 // ----------------------------------------------------------------------------
 
-module cpm_fma (
+// WITH_VALID = 0 leaves out the valid pipeline, for an instance whose parent
+// times the result by its own count and never reads out_valid.
+module cpm_fma #(
+    parameter bit WITH_VALID = 1'b1
+) (
     input  logic        clk,
     input  logic        rst,
     input  logic        in_valid,
@@ -411,12 +415,16 @@
         endcase
     end
 
-    always_ff @(posedge clk) begin
-        if (rst) begin
-            valid_pipe <= '0;
-        end else begin
-            valid_pipe <= {valid_pipe[LATENCY-2:0], in_valid};
+    if (WITH_VALID) begin : g_valid
+        always_ff @(posedge clk) begin
+            if (rst) begin
+                valid_pipe <= '0;
+            end else begin
+                valid_pipe <= {valid_pipe[LATENCY-2:0], in_valid};
+            end
         end
+    end else begin : g_no_valid
+        assign valid_pipe = '0;
     end
 
     assign out_valid = valid_pipe[LATENCY-1];
--- rtl/cpm_peak.sv
+++ rtl/cpm_peak.sv
@@ -21,8 +21,6 @@
 
     output logic                   pick_valid,
     output logic                   pick_accept,
-    output logic [5:0]             pick_delay,
-    output logic [31:0]            pick_metric,
 
     output logic [2:0]             path_count,
     output logic [3:0][5:0]        path_delay,
@@ -345,8 +343,6 @@
     always_ff @(posedge gated_clk) begin
         if (pick_stage) begin
             pick_accept <= accept;
-            pick_delay <= best_delay;
-            pick_metric <= best_metric;
         end
     end
 
--- rtl/cpm_refit.sv
+++ rtl/cpm_refit.sv
@@ -500,7 +500,6 @@
     logic [31:0] operand_a;
     logic [31:0] operand_b;
     logic [31:0] operand_c;
-    logic        fma_valid;
 
     // Port a: L, R and SCRATCH_A
     always_comb begin
@@ -592,32 +591,27 @@
         operand_c <= c_value;
     end
 
-    always_ff @(posedge clk) begin
-        if (rst) begin
-            fma_valid <= 1'b0;
-        end else begin
-            fma_valid <= issue && (op_kind == OP_FMA);
-        end
-    end
-
     // ------------------------------------------------------------------------
     // Datapath
     // ------------------------------------------------------------------------
 
-    logic        fma_done;
     logic [31:0] fma_result;
     logic [31:0] convert_result;
     logic [39:0] convert_value;
     logic [5:0]  convert_index;
 
-    cpm_fma fma (
+    // The result is written LATENCY cycles after issue by the flight pipeline
+    // above, so the FMA's valid pipeline is left out.
+    cpm_fma #(
+        .WITH_VALID(1'b0)
+    ) fma (
         .clk      (clk),
         .rst      (rst),
-        .in_valid (fma_valid),
+        .in_valid (1'b0),
         .a        (operand_a),
         .b        (operand_b),
         .c        (operand_c),
-        .out_valid(fma_done),
+        .out_valid(),
         .result   (fma_result)
     );
 
