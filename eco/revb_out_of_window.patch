diff -ruN a/rtl/erj.sv b/rtl/erj.sv
--- a/rtl/erj.sv
+++ b/rtl/erj.sv
@@ -151,6 +151,7 @@
   logic [3:0][31:0]             lane_status_dropped_headers;
   logic [3:0][31:0]             lane_status_dropped_cells;
   logic [3:0]                   lane_spare_out;
+  logic [3:0]                   lane_spare_clear;
   logic [3:0][STATUS_WIDTH-1:0] lane_status;
   logic [3:0][STATUS_WIDTH-1:0] status_snapshot;
   logic                         status_request;
@@ -323,7 +324,7 @@
     .status_packets         (lane_status_packets[0]),
     .status_dropped_headers (lane_status_dropped_headers[0]),
     .status_dropped_cells   (lane_status_dropped_cells[0]),
-    .spare_in               (1'b0),
+    .spare_in               (lane_spare_clear[0]),
     .spare_out              (lane_spare_out[0])
   );
 
@@ -362,7 +363,7 @@
     .status_packets         (lane_status_packets[1]),
     .status_dropped_headers (lane_status_dropped_headers[1]),
     .status_dropped_cells   (lane_status_dropped_cells[1]),
-    .spare_in               (1'b0),
+    .spare_in               (lane_spare_clear[1]),
     .spare_out              (lane_spare_out[1])
   );
 
@@ -401,7 +402,7 @@
     .status_packets         (lane_status_packets[2]),
     .status_dropped_headers (lane_status_dropped_headers[2]),
     .status_dropped_cells   (lane_status_dropped_cells[2]),
-    .spare_in               (1'b0),
+    .spare_in               (lane_spare_clear[2]),
     .spare_out              (lane_spare_out[2])
   );
 
@@ -440,7 +441,7 @@
     .status_packets         (lane_status_packets[3]),
     .status_dropped_headers (lane_status_dropped_headers[3]),
     .status_dropped_cells   (lane_status_dropped_cells[3]),
-    .spare_in               (1'b0),
+    .spare_in               (lane_spare_clear[3]),
     .spare_out              (lane_spare_out[3])
   );
 
@@ -597,7 +598,8 @@
     .status_dropped_headers (fabric_status_dropped_headers),
     .status_dropped_cells   (fabric_status_dropped_cells),
     .status_loaded          (fabric_status_loaded),
-    .spare                  (lane_spare_out)
+    .spare                  (lane_spare_out),
+    .spare_clear            (lane_spare_clear)
   );
 
 endmodule
diff -ruN a/rtl/erj_ahb_slave.sv b/rtl/erj_ahb_slave.sv
--- a/rtl/erj_ahb_slave.sv
+++ b/rtl/erj_ahb_slave.sv
@@ -25,7 +25,8 @@
   input  logic [3:0][31:0] status_dropped_headers,
   input  logic [3:0][31:0] status_dropped_cells,
   input  logic             status_loaded,
-  input  logic [3:0]       spare
+  input  logic [3:0]       spare,
+  output logic [3:0]       spare_clear
 );
 
   localparam logic [31:0] IDENTITY = 32'h45524A01;
@@ -37,6 +38,8 @@
   logic            upper_half;
   logic [3:0]      byte_select;
   logic            write_pending;
+  logic            clear_pending;
+  logic [3:0]      spare_seen;
   logic [1:0]      write_lane;
   logic [1:0]      write_bytes;
   logic [3:0][8:0] control;
@@ -78,10 +81,12 @@
   always_ff @(posedge hclk) begin
     if (!hresetn) begin
       write_pending <= 1'b0;
+      clear_pending <= 1'b0;
       write_lane <= 2'd0;
       write_bytes <= 2'd0;
     end else begin
       write_pending <= transfer && ahb_hwrite && lane_space && ahb_haddr[4:2] == 3'd0;
+      clear_pending <= transfer && ahb_hwrite && lane_space && ahb_haddr[4:2] == 3'd5;
       write_lane <= ahb_haddr[6:5];
       write_bytes <= byte_select[1:0];
     end
@@ -112,6 +117,22 @@
     end
   end
 
+  // out-of-window flags, write 1 to clear
+  // each clear is a one-cycle hclk pulse, which the lane's faster clk samples at least twice
+  always_ff @(posedge hclk) begin
+    for (int lane = 0; lane < 4; lane++) begin
+      spare_clear[lane] <= clear_pending && write_lane == 2'(lane) && write_bytes[0] && ahb_hwdata[0];
+    end
+  end
+
+  erj_synchronizer #(
+    .WIDTH (4)
+  ) u_spare_sync (
+    .clk      (hclk),
+    .data_in  (spare),
+    .data_out (spare_seen)
+  );
+
   // read data
   // control_next is read so that a read right after a write to the same register sees the new value
   assign read_lane = ahb_haddr[6:5];
@@ -149,6 +170,9 @@
         3'd4: begin
           read_value = read_dropped_cells;
         end
+        3'd5: begin
+          read_value = {31'd0, spare_seen[read_lane]};
+        end
         default: begin
           read_value = 32'd0;
         end
diff -ruN a/rtl/erj_lane.sv b/rtl/erj_lane.sv
--- a/rtl/erj_lane.sv
+++ b/rtl/erj_lane.sv
@@ -70,6 +70,7 @@
   logic [5:0]                  entry_empty;
   logic [19:0]                 entry_pointer;
   logic                        header_discarded;
+  logic                        header_outside;
 
   // store
   logic                        read_valid;
@@ -163,7 +164,8 @@
     .entry_body            (entry_body),
     .entry_empty           (entry_empty),
     .entry_pointer         (entry_pointer),
-    .header_discarded      (header_discarded)
+    .header_discarded      (header_discarded),
+    .header_outside        (header_outside)
   );
 
   erj_lane_store #(
@@ -378,10 +380,40 @@
 
   assign status_cell_level = cells_held;
 
+  // sticky out-of-window flag, cleared by a pulse from the hclk side on spare_in
+  logic clear_sync;
+  logic clear_seen;
+  logic clear_pulse;
+  logic outside_seen;
+
+  erj_synchronizer #(
+    .WIDTH (1)
+  ) u_clear_sync (
+    .clk      (clk),
+    .data_in  (spare_in),
+    .data_out (clear_sync)
+  );
+
+  always_ff @(posedge clk) begin
+    clear_seen <= clear_sync;
+  end
+
+  assign clear_pulse = clear_sync & ~clear_seen;
+
+  // a header in the cycle of the clear sets the flag again
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      outside_seen <= 1'b0;
+    end else begin
+      outside_seen <= header_outside | (outside_seen & ~clear_pulse);
+    end
+  end
+
+  assign spare_out = outside_seen;
+
   // scan is stitched after synthesis
   assign scan_out = '0;
-  assign spare_out = 1'b0;
-  assign unused_inputs = ^{test_mode, scan_in, spare_in};
+  assign unused_inputs = ^{test_mode, scan_in};
 
   // checks start once reset has been seen, since the partition's reset is registered
   logic reset_seen;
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
   logic reset_seen;
