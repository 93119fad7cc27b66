diff -ruN a/rtl/crombec_csi.sv b/rtl/crombec_csi.sv
--- a/rtl/crombec_csi.sv
+++ b/rtl/crombec_csi.sv
@@ -52,6 +52,7 @@
   logic         active_bank;
   logic         config_error;
   logic         config_error_clear;
+  logic         reserved_beat;
 
   csi_ingest u_ingest (
     .clk                (clk),
@@ -79,7 +80,8 @@
     .no_config          (no_config),
     .active_bank        (active_bank),
     .config_error       (config_error),
-    .config_error_clear (config_error_clear)
+    .config_error_clear (config_error_clear),
+    .reserved_beat      (reserved_beat)
   );
 
   // SEQUENCER
@@ -160,6 +162,7 @@
     .active_bank          (active_bank),
     .config_error         (config_error),
     .config_error_clear   (config_error_clear),
+    .reserved_beat        (reserved_beat),
     .engine_busy          (engine_busy),
     .hd_write_request     (hd_write_request),
     .hd_write_address     (hd_write_address),
diff -ruN a/rtl/csi_ingest.sv b/rtl/csi_ingest.sv
--- a/rtl/csi_ingest.sv
+++ b/rtl/csi_ingest.sv
@@ -33,12 +33,14 @@
   output logic         no_config,
   output logic         active_bank,
   output logic         config_error,
-  input  logic         config_error_clear
+  input  logic         config_error_clear,
+  output logic         reserved_beat
 );
 
   localparam logic [1:0] TYPE_CHANNEL = 2'd0;
   localparam logic [1:0] TYPE_CONFIG  = 2'd1;
   localparam logic [1:0] TYPE_HEADER  = 2'd2;
+  localparam logic [1:0] TYPE_RESERVED = 2'd3;
 
   // INPUT REGISTER AND SKID BUFFER
   logic         beat_valid;
@@ -134,6 +136,7 @@
   assign channel_done = beat_done & (beat_type == TYPE_CHANNEL);
   assign header_done  = beat_done & (beat_type == TYPE_HEADER);
   assign config_done  = beat_done & (beat_type == TYPE_CONFIG);
+  assign reserved_beat = beat_done & (beat_type == TYPE_RESERVED);
 
   // OCCASION
   logic        occasion_open;
diff -ruN a/rtl/csi_sequencer.sv b/rtl/csi_sequencer.sv
--- a/rtl/csi_sequencer.sv
+++ b/rtl/csi_sequencer.sv
@@ -15,6 +15,7 @@
   input  logic                         active_bank,
   input  logic                         config_error,
   output logic                         config_error_clear,
+  input  logic                         reserved_beat,
   output logic                         engine_busy,
   input  logic                         hd_write_request,
   input  logic [6:0]                   hd_write_address,
@@ -519,9 +520,19 @@
     end
   end
 
-  // The flag is sampled and cleared in one cycle, so an error raised in that cycle goes to the next
-  // report.
-  assign config_error_clear = (occasion_end && state == S_IDLE && !start_clean) || (header_pending && parameters_valid);
+  // The flags are sampled and cleared in one cycle, so an error or a reserved beat raised in that
+  // cycle goes to the next report.
+  logic reserved_seen;  // reserved beat since the last report
+
+  assign config_error_clear = occasion_end && state == S_IDLE;
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      reserved_seen <= 1'b0;
+    end else begin
+      reserved_seen <= (reserved_seen & ~(occasion_end && state == S_IDLE)) | reserved_beat;
+    end
+  end
 
   always_ff @(posedge clk) begin
     if (occasion_end && state == S_IDLE) begin
@@ -532,8 +543,8 @@
       report_header[34] <= early_header;
       report_header[35] <= config_error;
       report_header[36] <= no_config;
+      report_header[37] <= reserved_seen;
     end else if (header_pending && parameters_valid) begin
-      report_header[35] <= config_error;
       if (abort) begin
         report_header[32] <= 1'b1;
       end else begin
