--- a/rtl/abort_monitor.v
+++ b/rtl/abort_monitor.v
@@ -29,11 +29,9 @@
   reg        high_now;
   reg        low_now;
   reg        drive_now;
-  reg  [3:0] request_passes;
   reg  [3:0] high_passes;
   reg  [3:0] low_passes;
   reg  [3:0] drive_passes;
-  wire [3:0] request_next;
   wire [3:0] high_next;
   wire [3:0] low_next;
   wire [3:0] drive_next;
@@ -86,31 +84,30 @@
     end
   end
 
-  // Count passes per cause
-  assign request_next = request_now ? request_passes + {3'd0, request_passes != 4'd15} : 4'd0;
+  // Count passes per power limit
   assign high_next    = high_now ? high_passes + {3'd0, high_passes != 4'd15} : 4'd0;
   assign low_next     = low_now ? low_passes + {3'd0, low_passes != 4'd15} : 4'd0;
   assign drive_next   = drive_now ? drive_passes + {3'd0, drive_passes != 4'd15} : 4'd0;
 
+  // Trip on an abort request at the first judgement
+  // The interlock that drives abort_req qualifies it at its source, so it is not held for ABORT_FRAMES passes.
+  assign request_trip = request_now;
+
   // A limit of 0 acts as 1
-  assign request_trip = request_now & (request_next >= abort_frames);
   assign high_trip    = high_now & (high_next >= abort_frames);
   assign low_trip     = low_now & (low_next >= abort_frames);
   assign drive_trip   = drive_now & (drive_next >= abort_frames);
 
   always @(posedge pass_clk or negedge rst_n) begin
     if (!rst_n) begin
-      request_passes <= 4'd0;
       high_passes    <= 4'd0;
       low_passes     <= 4'd0;
       drive_passes   <= 4'd0;
     end else if (!counting) begin
-      request_passes <= 4'd0;
       high_passes    <= 4'd0;
       low_passes     <= 4'd0;
       drive_passes   <= 4'd0;
     end else if (judge) begin
-      request_passes <= request_next;
       high_passes    <= high_next;
       low_passes     <= low_next;
       drive_passes   <= drive_next;
--- a/rtl/register_file.v
+++ b/rtl/register_file.v
@@ -67,7 +67,7 @@
 
   localparam [15:0] BLOCK_CODE     = 16'h5256;
   localparam [7:0]  BASE_REVISION  = 8'h01;
-  localparam [7:0]  METAL_REVISION = 8'h00;
+  localparam [7:0]  METAL_REVISION = 8'h01;
 
   reg  [7:0]  address;
   reg  [31:0] value;
