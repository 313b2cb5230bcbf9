--- a/rtl/bridge_core.sv
+++ b/rtl/bridge_core.sv
@@ -25,7 +25,7 @@
 
   output logic         register_write,
   output logic [3:0]   register_offset,
-  output logic         register_wdata,
+  output logic [1:0]   register_wdata,
   input  logic [31:0]  register_read_data,
 
   output logic         channel_request,
@@ -123,7 +123,7 @@
   // top registers
   assign register_write = state == CORE_START && is_top && access_write;
   assign register_offset = access_addr[5:2];
-  assign register_wdata = access_wdata[0];
+  assign register_wdata = access_wdata[1:0];
 
   // channel registers over the register bus
   assign channel_partition = 2'(access_axis / 3'(CHANNELS));
--- a/rtl/dsl_pkg.sv
+++ b/rtl/dsl_pkg.sv
@@ -73,7 +73,7 @@
   localparam logic [7:0] TREG_SLOT_COUNT = 8'h1C;
   localparam logic [7:0] TREG_AXIS = 8'h20;
 
-  localparam logic [31:0] ID_VALUE = 32'h44534C02;
+  localparam logic [31:0] ID_VALUE = 32'h44534C03;
 
   // bounded wait and reset stretch
   localparam int WAIT_LIMIT = 32;
--- a/rtl/top_north.sv
+++ b/rtl/top_north.sv
@@ -58,12 +58,13 @@
   logic [AXES-1:0][6:0] fill_count;
   logic register_write;
   logic [3:0] register_offset;
-  logic register_wdata;
+  logic [1:0] register_wdata;
   logic [31:0] register_read_data;
   logic [31:0] time_count;
   logic [31:0] sync_count;
   logic [31:0] slot_count;
   logic sync_enable;
+  logic sync_falling;
   logic strobe;
   logic strobe_last;
   logic sync_event;
@@ -131,7 +132,10 @@
   );
 
   // time base
-  assign sync_event = strobe && !strobe_last && sync_enable;
+  // Both sampled values are compared under the polarity's present value, so that a write of
+  // sync_falling with the strobe steady makes no sync, and the value before the access edge judges
+  // an edge that the strobe shows in the access cycle, as sync_enable does.
+  assign sync_event = (strobe ^ sync_falling) && !(strobe_last ^ sync_falling) && sync_enable;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -140,6 +144,7 @@
       time_count <= '0;
       sync_pulse <= 1'b0;
       sync_enable <= 1'b1;
+      sync_falling <= 1'b0;
       cl_fault <= '0;
     end else begin
       strobe <= sync_strobe;
@@ -147,7 +152,8 @@
       time_count <= time_count + 1'b1;
       sync_pulse <= sync_event;
       if (register_write && register_offset == TREG_CONTROL[5:2]) begin
-        sync_enable <= register_wdata;
+        sync_enable <= register_wdata[0];
+        sync_falling <= register_wdata[1];
       end
       cl_fault <= fault;
     end
@@ -216,7 +222,7 @@
     case ({register_offset, 2'b00})
       TREG_ID[5:0]: register_read_data = {ID_VALUE[31:8], revision};
       TREG_CONFIG[5:0]: register_read_data = CONFIG_VALUE;
-      TREG_CONTROL[5:0]: register_read_data = {31'd0, sync_enable};
+      TREG_CONTROL[5:0]: register_read_data = {30'd0, sync_falling, sync_enable};
       TREG_TIME[5:0]: register_read_data = time_count;
       TREG_SYNC_TIME[5:0]: register_read_data = sync_time;
       TREG_SYNC_COUNT[5:0]: register_read_data = sync_count;
