diff --git a/rtl/dsl_pkg.sv b/rtl/dsl_pkg.sv
--- a/rtl/dsl_pkg.sv
+++ b/rtl/dsl_pkg.sv
@@ -73,7 +73,7 @@ package dsl_pkg;
   localparam logic [7:0] TREG_SLOT_COUNT = 8'h1C;
   localparam logic [7:0] TREG_AXIS = 8'h20;
 
-  localparam logic [31:0] ID_VALUE = 32'h44534C01;
+  localparam logic [31:0] ID_VALUE = 32'h44534C02;
 
   // bounded wait and reset stretch
   localparam int WAIT_LIMIT = 32;
diff --git a/rtl/top_north.sv b/rtl/top_north.sv
--- a/rtl/top_north.sv
+++ b/rtl/top_north.sv
@@ -67,7 +67,11 @@ module top_north
   logic strobe;
   logic strobe_last;
   logic sync_event;
+  logic sync_clear;
+  logic sync_load;
   logic sync_clk;
+  logic slot_clear;
+  logic slot_load;
   logic slot_clk;
 
   top_lookup u_lookup (
@@ -148,9 +152,13 @@ module top_north
     end
   end
 
+  // a clearing write keeps an increment at its own edge
+  assign sync_clear = register_write && register_offset == TREG_SYNC_COUNT[5:2];
+  assign sync_load = sync_event || sync_clear;
+
   clock_gate u_sync_gate (
     .clk(clk),
-    .enable(sync_event),
+    .enable(sync_load),
     .test_enable(scan_en),
     .gated_clk(sync_clk)
   );
@@ -160,15 +168,24 @@ module top_north
       sync_time <= '0;
       sync_count <= '0;
     end else begin
-      sync_time <= time_count;
-      sync_count <= sync_count + 1'b1;
+      if (sync_event) begin
+        sync_time <= time_count;
+      end
+      if (sync_clear) begin
+        sync_count <= {31'd0, sync_event};
+      end else begin
+        sync_count <= sync_count + 1'b1;
+      end
     end
   end
 
   // slot count
+  assign slot_clear = register_write && register_offset == TREG_SLOT_COUNT[5:2];
+  assign slot_load = slot_request || slot_clear;
+
   clock_gate u_slot_gate (
     .clk(clk),
-    .enable(slot_request),
+    .enable(slot_load),
     .test_enable(scan_en),
     .gated_clk(slot_clk)
   );
@@ -176,6 +193,8 @@ module top_north
   always_ff @(posedge slot_clk or negedge rst_n) begin
     if (!rst_n) begin
       slot_count <= '0;
+    end else if (slot_clear) begin
+      slot_count <= {31'd0, slot_request};
     end else begin
       slot_count <= slot_count + 1'b1;
     end
