diff --git a/rtl/katun_aoe.sv b/rtl/katun_aoe.sv
index 877a0d6..58d7e57 100644
--- a/rtl/katun_aoe.sv
+++ b/rtl/katun_aoe.sv
@@ -65,7 +65,9 @@ module katun_aoe #(
   // Memory BIST
   // --------------------------------------------------------------------------
 
+  logic         mbist_request;
   logic         mbist_active;
+  logic         core_empty;
   logic [7:0]   mbist_bank_enable;
   logic         mbist_bank_write;
   logic [7:0]   mbist_bank_address;
@@ -85,6 +87,8 @@ module katun_aoe #(
     .clk               (core_clk),
     .rst               (core_rst),
     .mbist_en_async    (mbist_en),
+    .core_empty        (core_empty),
+    .request           (mbist_request),
     .active            (mbist_active),
     .done              (mbist_done),
     .fail              (mbist_fail),
@@ -266,6 +270,7 @@ module katun_aoe #(
   // --------------------------------------------------------------------------
 
   logic        sweeping;
+  logic        log_empty;
   logic        builder_read;
   logic [6:0]  builder_record;
   logic [63:0] read_prefix;
@@ -288,8 +293,9 @@ module katun_aoe #(
     .read_info           (read_info),
     .read_next           (read_next),
     .beat_accepted       (s_axis_tvalid && s_axis_tready),
-    .accept_block        (sweeping || mbist_active),
+    .accept_block        (sweeping || mbist_request),
     .accept_enable       (accept_enable),
+    .empty               (log_empty),
     .mbist_active        (mbist_active),
     .mbist_write         (mbist_log_write),
     .mbist_write_address (mbist_log_write_address),
@@ -353,6 +359,7 @@ module katun_aoe #(
   logic         response_valid;
   logic [127:0] response_data;
   logic         response_ready;
+  logic         builder_idle;
 
   response_builder #(
     .EMIT_DEPTH (EMIT_DEPTH)
@@ -374,9 +381,16 @@ module katun_aoe #(
     .log_next    (read_next),
     .out_valid   (response_valid),
     .out_data    (response_data),
-    .out_ready   (response_ready)
+    .out_ready   (response_ready),
+    .idle        (builder_idle)
   );
 
+  // Drain before memory test
+  // The ingress is closed for good once the request, accept_enable and
+  // s_axis_tready all show it, so no beat can follow the empty log.
+  assign core_empty = mbist_request && !accept_enable && !s_axis_tready
+                      && log_empty && builder_idle;
+
   // --------------------------------------------------------------------------
   // H egress
   // --------------------------------------------------------------------------
diff --git a/rtl/mbist_ctrl.sv b/rtl/mbist_ctrl.sv
index dc75b67..5593351 100644
--- a/rtl/mbist_ctrl.sv
+++ b/rtl/mbist_ctrl.sv
@@ -8,6 +8,8 @@ module mbist_ctrl #(
   input  logic               clk,
   input  logic               rst,
   input  logic               mbist_en_async,
+  input  logic               core_empty,
+  output logic               request,
   output logic               active,
   output logic               done,
   output logic               fail,
@@ -38,6 +40,7 @@ module mbist_ctrl #(
   } compare_t;
 
   logic       mbist_en_synced;
+  logic       start;
   logic       running;
   logic [2:0] element;
   logic [7:0] count;
@@ -89,13 +92,20 @@ module mbist_ctrl #(
   assign log_read_address  = address[6:0];
 
   // Sequencer
+  // The request closes the ingress at once and clears the flags. The
+  // memories are taken, and the run starts, only when the core has drained
+  // every beat accepted before.
+  assign start = mbist_en_synced && core_empty && !active;
+
   always_ff @(posedge clk) begin
     if (rst) begin
+      request <= 1'b0;
       active  <= 1'b0;
       running <= 1'b0;
     end else begin
-      active <= mbist_en_synced;
-      if (mbist_en_synced && !active)
+      request <= mbist_en_synced;
+      active  <= mbist_en_synced && (active || core_empty);
+      if (start)
         running <= 1'b1;
       else if (!mbist_en_synced || last_op)
         running <= 1'b0;
@@ -152,12 +162,12 @@ module mbist_ctrl #(
                     || (compare_out.log && (log_read_data != {128{compare_out.expected}}));
 
   // Result
-  // Both flags clear on a new run and hold otherwise.
+  // Both flags clear on a new request and hold otherwise.
   always_ff @(posedge clk) begin
     if (rst) begin
       done <= 1'b0;
       fail <= 1'b0;
-    end else if (mbist_en_synced && !active) begin
+    end else if (mbist_en_synced && !request) begin
       done <= 1'b0;
       fail <= 1'b0;
     end else begin
diff --git a/rtl/response_builder.sv b/rtl/response_builder.sv
index d291407..5253c34 100644
--- a/rtl/response_builder.sv
+++ b/rtl/response_builder.sv
@@ -27,7 +27,8 @@ module response_builder
 
   output logic                      out_valid,
   output logic [127:0]              out_data,
-  input  logic                      out_ready
+  input  logic                      out_ready,
+  output logic                      idle
 );
 
   localparam int POINTER_BITS = $clog2(EMIT_DEPTH);
@@ -204,6 +205,9 @@ module response_builder
 
   assign out_valid = response_full;
 
+  // Nothing read from the log is still waiting to leave
+  assign idle = !stage_full && !response_full;
+
   // --------------------------------------------------------------------------
   // Assertions
   // --------------------------------------------------------------------------
diff --git a/rtl/response_log.sv b/rtl/response_log.sv
index 680cdbc..8f937af 100644
--- a/rtl/response_log.sv
+++ b/rtl/response_log.sv
@@ -27,6 +27,7 @@ module response_log
   input  logic         beat_accepted,
   input  logic         accept_block,
   output logic         accept_enable,
+  output logic         empty,
 
   input  logic         mbist_active,
   input  logic         mbist_write,
@@ -139,6 +140,10 @@ module response_log
     end
   end
 
+  // Every record free and no beat on its way. free_count never exceeds
+  // LOG_RECORDS, so its top bit alone marks a free log.
+  assign empty = free_count[7] && (beats_ahead == '0);
+
   // --------------------------------------------------------------------------
   // Log-side registers
   // --------------------------------------------------------------------------
@@ -247,6 +252,8 @@ module response_log
         else $error("record allocated with none free");
       assert (!(pop && list_count == 8'd0))
         else $error("free list popped while empty");
+      assert (free_count <= 8'(LOG_RECORDS))
+        else $error("free count %0d above the log size", free_count);
       assert (!(write && append && link_free && append_from == list_tail))
         else $error("append and free link meet on record %0d", append_from);
     end
