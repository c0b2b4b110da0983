diff -ruN a/rtl/erj_lane.sv b/rtl/erj_lane.sv
--- a/rtl/erj_lane.sv
+++ b/rtl/erj_lane.sv
@@ -74,6 +74,7 @@
   logic [5:0]                  entry_empty;
   logic [19:0]                 entry_pointer;
   logic                        header_discarded;
+  logic                        header_outside;
 
   // store
   logic                        read_valid;
@@ -177,7 +178,8 @@
     .entry_body            (entry_body),
     .entry_empty           (entry_empty),
     .entry_pointer         (entry_pointer),
-    .header_discarded      (header_discarded)
+    .header_discarded      (header_discarded),
+    .header_outside        (header_outside)
   );
 
   erj_lane_store #(
@@ -413,10 +415,24 @@
 
   assign status_cell_level = cells_held;
 
+  // sticky out-of-window flag, cleared by a one-cycle pulse on spare_in
+  // set by a header outside the window at the input or one that waits ahead of it in the intake,
+  // which wins over a clear in the same cycle
+  logic outside_seen;
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      outside_seen <= 1'b0;
+    end else begin
+      outside_seen <= header_outside | header_ahead | (outside_seen & ~spare_in);
+    end
+  end
+
+  assign spare_out = outside_seen;
+
   // scan is stitched after synthesis
   assign scan_out = '0;
-  assign spare_out = 1'b0;
-  assign unused_inputs = ^{test_mode, scan_in, spare_in, header_ahead};
+  assign unused_inputs = ^{test_mode, scan_in};
 
   // checks start once reset has been seen, since the partition's reset is registered
   logic reset_seen = 1'b0;
diff -ruN a/rtl/erj_lane_write_port.sv b/rtl/erj_lane_write_port.sv
--- a/rtl/erj_lane_write_port.sv
+++ b/rtl/erj_lane_write_port.sv
@@ -40,7 +40,8 @@
   output logic [5:0]            entry_empty,
   output logic [19:0]           entry_pointer,
 
-  output logic                  header_discarded
+  output logic                  header_discarded,
+  output logic                  header_outside
 );
 
   localparam int BEAT_WIDTH = 512 + 1 + 8 + 7 + 1 + 20 + 14;
@@ -136,6 +137,7 @@
   assign entry_pointer = front_pointer;
 
   assign header_discarded = discard & front_last;
+  assign header_outside = front_valid & out_of_window;
 
   // checks start once reset has been seen, since the partition's reset is registered
   logic reset_seen = 1'b0;
