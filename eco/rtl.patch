diff -ru a/rtl/crombec_csi.sv b/rtl/crombec_csi.sv
--- a/rtl/crombec_csi.sv
+++ b/rtl/crombec_csi.sv
@@ -320,6 +320,8 @@
     .gated_clk   (recip_clk)
   );
 
+  logic [7:0] saturated;
+
   csi_solver u_solver (
     .clk             (solver_clk),
     .reset           (reset),
@@ -339,7 +341,8 @@
     .recip_valid     (recip_valid),
     .recip_mantissa  (recip_mantissa),
     .recip_exponent  (recip_exponent),
-    .solver_busy     (solver_busy)
+    .solver_busy     (solver_busy),
+    .saturated       (saturated)
   );
 
   // The solver uses the reciprocal in phases B and C, the SINR unit in phase D.
@@ -451,6 +454,7 @@
     .block_ready          (block_ready),
     .block_hypothesis     (block_hypothesis),
     .block_floor          (block_floor),
+    .saturated            (saturated),
     .block_rank1_position (block_rank1_position),
     .block_rank1_metric   (block_rank1_metric),
     .block_rank1_codes    (block_rank1_codes),
diff -ru a/rtl/csi_report.sv b/rtl/csi_report.sv
--- a/rtl/csi_report.sv
+++ b/rtl/csi_report.sv
@@ -13,6 +13,7 @@
   output logic              block_ready,
   input  logic [2:0]        block_hypothesis,
   input  logic              block_floor,
+  input  logic [7:0]        saturated,         // per hypothesis, from the solver
   input  logic [2:0]        block_rank1_position,
   input  logic [13:0]       block_rank1_metric,
   input  logic [16*9-1:0]   block_rank1_codes,
@@ -56,6 +57,7 @@
   logic [3:0]       beat_index;
   logic [2:0]       held_hypothesis;
   logic             held_floor;
+  logic             held_saturated;
   logic [2:0]       held_rank1_position;
   logic [13:0]      held_rank1_metric;
   logic [15:0][8:0] held_rank1_code;
@@ -71,6 +73,7 @@
     if (block_take) begin
       held_hypothesis     <= block_hypothesis;
       held_floor          <= block_floor;
+      held_saturated      <= saturated[block_hypothesis];
       held_rank1_position <= block_rank1_position;
       held_rank1_metric   <= block_rank1_metric;
       held_rank1_code     <= block_rank1_codes;
@@ -101,8 +104,8 @@
 
   always_comb begin
     case (beat_index)
-      RANK1_HEADER: block_beat = {42'd0, held_floor, held_rank1_metric, held_rank1_position, 1'b0, held_hypothesis};
-      RANK2_HEADER: block_beat = {42'd0, held_floor, held_rank2_metric, held_rank2_position, 1'b1, held_hypothesis};
+      RANK1_HEADER: block_beat = {41'd0, held_saturated, held_floor, held_rank1_metric, held_rank1_position, 1'b0, held_hypothesis};
+      RANK2_HEADER: block_beat = {41'd0, held_saturated, held_floor, held_rank2_metric, held_rank2_position, 1'b1, held_hypothesis};
       default:      block_beat = {7'd0, beat_code[3], 7'd0, beat_code[2], 7'd0, beat_code[1], 7'd0, beat_code[0]};
     endcase
   end
diff -ru a/rtl/csi_solver.sv b/rtl/csi_solver.sv
--- a/rtl/csi_solver.sv
+++ b/rtl/csi_solver.sv
@@ -20,7 +20,8 @@
   input  logic                 recip_valid,
   input  logic [15:0]          recip_mantissa,
   input  logic [5:0]           recip_exponent,
-  output logic                 solver_busy        // from the cycle after the take to the last row write
+  output logic                 solver_busy,       // from the cycle after the take to the last row write
+  output logic [7:0]           saturated          // per hypothesis, an L or L^-1 narrowing saturated
 );
 
   // A matrix is finished 38 cycles after its take, before the next take can come, so matrices
@@ -553,6 +554,58 @@
   assign row1 = {228'd0, floors, 3'd0, exponent, p[3], p[2], p[1], p[0]};
   assign ld_data = ld_row ? row1 : row0;
 
+  // SATURATION FLAGS
+  // A result fits in 16 bits exactly when the bits of rounding's sum from 15 + s up all equal its
+  // sign. The check reads that sum ahead of the shift, so that it stays off the narrowing's path.
+  // The Q part of a W rm result comes from the second product alone. An L entry of exactly -32768
+  // on the subdiagonal counts as well, because the row write negates it into L^-1 and that
+  // saturates, so those entries are checked as row 0 is written. A hypothesis's flag is cleared
+  // when its subband 0 is captured, which is its first matrix of the occasion.
+  logic signed [35:0] rounding_sum;
+  logic signed [35:0] rounding_sum_q;
+  logic [35:0]        result_top;         // bits from 15 + s up
+  logic               out_of_range;
+  logic               out_of_range_q;
+  logic               negation_limit;
+  logic               narrowing_saturated;
+  logic               saturation_event;
+
+  assign rounding_sum = accumulator + ((36'sd1 <<< (result_shift - 5'd1)) - 36'(accumulator[35]));
+  assign rounding_sum_q = accumulator_q + ((36'sd1 <<< (result_shift - 5'd1)) - 36'(accumulator_q[35]));
+  assign result_top = {36{1'b1}} << (6'(result_shift) + 6'd15);
+  assign out_of_range = |((rounding_sum ^ {36{rounding_sum[35]}}) & result_top);
+  assign out_of_range_q = |((rounding_sum_q ^ {36{rounding_sum_q[35]}}) & result_top);
+  assign negation_limit = ld_request && !ld_row
+                          && (lower_i[E10] == -16'sd32768 || lower_q[E10] == -16'sd32768
+                              || lower_i[E21] == -16'sd32768 || lower_q[E21] == -16'sd32768
+                              || lower_i[E32] == -16'sd32768 || lower_q[E32] == -16'sd32768);
+
+  always_comb begin
+    case (result_mode)
+      M_FACTOR: narrowing_saturated = out_of_range || out_of_range_q;
+      M_INVERSE: narrowing_saturated = out_of_range;
+      default: narrowing_saturated = 1'b0;
+    endcase
+  end
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      saturation_event <= 1'b0;
+    end else begin
+      saturation_event <= narrowing_saturated || negation_limit;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      saturated <= 8'd0;
+    end else if (capture && subband == 4'd0) begin
+      saturated[hypothesis] <= 1'b0;
+    end else if (saturation_event) begin
+      saturated[hypothesis] <= 1'b1;
+    end
+  end
+
   // CHECKS
 `ifndef SYNTHESIS
   logic reset_seen = 1'b0;  // checks wait for the first reset
