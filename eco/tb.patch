--- a/tb/crombec_csi_tb.sv
+++ b/tb/crombec_csi_tb.sv
@@ -10,6 +10,9 @@
   localparam int SCRATCH_BEATS  = 1024;    // room past the case for beats the bench makes up
   localparam int OCCASION_BEATS = 512;
 
+  localparam string EXPECTED_FILE = "expected_1.1.hex";
+  localparam string FLAG_CASE     = "saturation_flag";   // played after the saturation case
+
   localparam int MIN_RESET       = 8;      // rising edges with rst_n low
   localparam int POWER_UP_RESET  = 16;
   localparam int READY_EDGES     = 4;      // s_axis_tready is up by this edge after reset
@@ -26,6 +29,9 @@
   localparam logic [63:0] HEADER_ONLY = 64'h1 << 32;
   localparam logic [63:0] NO_CONFIG   = 64'h1 << 36;
 
+  // block header flags
+  localparam int SATURATED_BIT = 22;
+
   typedef enum int {
     SINK_LOW,
     SINK_READY,
@@ -82,6 +88,8 @@
   int occasion_count = 0;                   // occasions with blocks
   int stimulus_free  = 0;
   int expected_free  = 0;
+  int flagged_blocks = 0;
+  int clean_blocks   = 0;
 
   int last_beat     [OCCASION_DEPTH];       // stimulus index of the 512th channel beat
   int report_first  [OCCASION_DEPTH];
@@ -177,7 +185,7 @@
     end
     $readmemh({folder, "/info.hex"}, info);
     $readmemh({folder, "/stimulus.hex"}, stimulus);
-    $readmemh({folder, "/expected.hex"}, expected);
+    $readmemh({folder, "/", EXPECTED_FILE}, expected);
 
     // counts
     if (info[0] === '1 || info[1] === '1 || info[2] === '1) begin
@@ -204,11 +212,12 @@
       fail($sformatf("stimulus.hex does not hold exactly %0d beats", stimulus_count));
     end
     if (expected[expected_count - 1][67:65] !== 3'b000 || expected[expected_count][67:65] !== 3'b111) begin
-      fail($sformatf("expected.hex does not hold exactly %0d beats", expected_count));
+      fail($sformatf("%s does not hold exactly %0d beats", EXPECTED_FILE, expected_count));
     end
     if (expected[expected_count - 1][64] !== 1'b1) begin
-      fail("expected.hex does not end with tlast");
+      fail({EXPECTED_FILE, " does not end with tlast"});
     end
+    count_block_flags();
 
     // processed occasions
     for (int p = 0; p < occasion_count; p++) begin
@@ -238,6 +247,42 @@
     expected_free = expected_count;
     $display("case %s: %0d input beats, %0d report beats, %0d processed occasions, LANES %0d",
              case_name, stimulus_count, expected_count, occasion_count, LANES);
+    $display("case %s: %0d block headers with the saturation flag, %0d without", case_name, flagged_blocks, clean_blocks);
+  endtask
+
+  // Walks the expected reports packet by packet to find the block headers.
+  task automatic count_block_flags();
+    int first;
+    int index;
+    logic [63:0] header;
+    logic [3:0] count;
+
+    flagged_blocks = 0;
+    clean_blocks = 0;
+    index = 0;
+    while (index < expected_count) begin
+      first = index;
+      header = expected[index][63:0];
+      index++;
+      if (header[32] == 1'b0) begin
+        for (int h = 0; h <= int'(header[18:16]); h++) begin
+          for (int rank = 1; rank <= 2; rank++) begin
+            count = (rank == 1) ? header[24:21] : header[28:25];
+            if (count != 0) begin
+              if (index < expected_count && expected[index][SATURATED_BIT] === 1'b1) begin
+                flagged_blocks++;
+              end else begin
+                clean_blocks++;
+              end
+              index += 1 + 4 * rank;
+            end
+          end
+        end
+      end
+      if (index > expected_count || expected[index - 1][64] !== 1'b1) begin
+        fail($sformatf("%s: the report that starts at beat %0d does not end where its header says", EXPECTED_FILE, first));
+      end
+    end
   endtask
 
   // MONITOR
@@ -774,6 +819,19 @@
     check_latencies(0, stimulus_count);
   endtask
 
+  // The saturation run goes on with the flag's own case from reset. Its
+  // occasions must hold flagged and clean block headers, so that a flag stuck
+  // at either value fails.
+  task automatic test_saturation_flag();
+    apply_reset(MIN_RESET);
+    case_name = FLAG_CASE;
+    load_case();
+    if (flagged_blocks == 0 || clean_blocks == 0) begin
+      fail({"the ", FLAG_CASE, " case needs block headers with and without the saturation flag"});
+    end
+    test_case_stream();
+  endtask
+
   // MAIN
   initial begin
     void'($value$plusargs("test=%s", test_name));
@@ -816,10 +874,16 @@
         test_reset_traffic();
       end
       "workload", "small", "backpressure", "config_during", "config_errors", "order_errors",
-      "repeated", "noise_zero", "saturation", "stall": begin
+      "repeated", "noise_zero", "stall": begin
+        sink_mode = SINK_READY;
+        apply_reset(POWER_UP_RESET);
+        test_case_stream();
+      end
+      "saturation": begin
         sink_mode = SINK_READY;
         apply_reset(POWER_UP_RESET);
         test_case_stream();
+        test_saturation_flag();
       end
       default: fail({"unknown test ", test_name});
     endcase
