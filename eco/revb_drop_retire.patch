diff -ruN a/rtl/erj_lane.sv b/rtl/erj_lane.sv
--- a/rtl/erj_lane.sv
+++ b/rtl/erj_lane.sv
@@ -395,7 +395,7 @@
   always @(posedge clk) begin
     if (reset_seen && !reset) begin
       assert (head_valid == table_valid[head_tag[ENTRY_BITS-1:0]]);
-      assert (next_valid == table_valid[ENTRY_BITS'(head_tag[ENTRY_BITS-1:0] + 1'b1)]);
+      assert (next_valid == table_valid[ENTRY_BITS'(ahead_entry - 1'b1)]);
       assert (!read_valid || read_row[read_bank] == read_expected_row);
     end
   end
diff -ruN a/rtl/erj_lane_head.sv b/rtl/erj_lane_head.sv
--- a/rtl/erj_lane_head.sv
+++ b/rtl/erj_lane_head.sv
@@ -107,6 +107,13 @@
   logic advance;
   logic claim;
 
+  // dropped next entry retired early
+  logic gap;
+  logic next_dropped;
+  logic next_retire;
+  logic shift;
+  logic head_wrap;
+
   logic set_hit_head;
   logic set_hit_plus1;
   logic set_hit_plus2;
@@ -148,16 +155,31 @@
   assign advance = drop_retire | (go & word_last);
   assign claim = go & word_need_cell;
 
-  assign head_after = {head[7:ENTRY_BITS] + (8 - ENTRY_BITS)'(head_plus1 == '0), head_plus1};
+  // A dropped next entry retires while the head issues a word that takes a cell and stays, and the
+  // lookahead moves on to its successor. The head later steps over it without an idle cycle. The
+  // cell shows that the fetch engine has passed the entry, which must happen before its valid clears.
+  assign next_dropped = claim & next_valid & next_drop & ~gap;
+  assign next_retire = next_dropped & ~advance;
+  assign shift = advance | next_dropped;
+
+  // the head moves at most two entries, so it wraps exactly when the top entry bit falls
+  assign head_wrap = head[ENTRY_BITS-1] & ~head_plus1[ENTRY_BITS-1];
+  assign head_after = {head[7:ENTRY_BITS] + (8 - ENTRY_BITS)'(head_wrap), head_plus1};
 
   always_ff @(posedge clk) begin
     if (reset) begin
       head <= 8'd0;
+    end else if (advance) begin
+      head <= head_after;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
       head_plus1 <= ENTRY_BITS'(1);
       head_plus2 <= ENTRY_BITS'(2);
       head_plus3 <= ENTRY_BITS'(3);
-    end else if (advance) begin
-      head <= head_after;
+    end else if (shift) begin
       head_plus1 <= head_plus2;
       head_plus2 <= head_plus3;
       head_plus3 <= head_plus3 + 1'b1;
@@ -166,20 +188,37 @@
 
   always_ff @(posedge clk) begin
     if (reset) begin
+      gap <= 1'b0;
+    end else if (advance) begin
+      gap <= 1'b0;
+    end else if (next_dropped) begin
+      gap <= 1'b1;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
       head_valid <= 1'b0;
-      next_valid <= 1'b0;
     end else if (advance) begin
       head_valid <= next_valid | set_hit_plus1;
-      next_valid <= ahead_valid | set_hit_plus2;
     end else begin
       head_valid <= head_valid | set_hit_head;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      next_valid <= 1'b0;
+    end else if (shift) begin
+      next_valid <= ahead_valid | set_hit_plus2;
+    end else begin
       next_valid <= next_valid | set_hit_plus1;
     end
   end
 
   // descriptor of the next entry, bypassing a write in this cycle
   always_ff @(posedge clk) begin
-    if (advance) begin
+    if (shift) begin
       next_drop <= write_hit_plus2 ? write_drop : ahead_drop;
       next_two_beats <= write_hit_plus2 ? write_two_beats : ahead_two_beats;
       next_rotation <= write_hit_plus2 ? write_rotation : ahead_rotation;
@@ -297,19 +336,19 @@
       clear_valid <= 1'b0;
     end else begin
       read_valid <= go & word_header;
-      skip_valid <= drop_retire;
-      clear_valid <= advance;
+      skip_valid <= drop_retire | next_retire;
+      clear_valid <= shift;
     end
-    clear_entry <= head[ENTRY_BITS-1:0];
+    clear_entry <= next_retire ? head_plus1 : head[ENTRY_BITS-1:0];
     read_bank <= head[0];
     read_last <= word_beat | ~packet_two_beats;
     read_expected_row <= {head[ENTRY_BITS-1:1], word_beat};
-    skip_bank <= head[0];
   end
 
   assign head_tag = head;
   assign ahead_entry = head_plus2;
-  assign drop_retired = drop_retire;
+  assign skip_bank = clear_entry[0];
+  assign drop_retired = drop_retire | next_retire;
 
   assign issue = go;
   assign issue_need_cell = word_need_cell;
@@ -329,9 +368,9 @@
 
   always @(posedge clk) begin
     if (reset_seen && !reset) begin
-      assert (head_plus1 == ENTRY_BITS'(head + 8'd1));
-      assert (head_plus2 == ENTRY_BITS'(head + 8'd2));
-      assert (head_plus3 == ENTRY_BITS'(head + 8'd3));
+      assert (head_plus1 == ENTRY_BITS'(head + 8'd1 + 8'(gap)));
+      assert (head_plus2 == ENTRY_BITS'(head + 8'd2 + 8'(gap)));
+      assert (head_plus3 == ENTRY_BITS'(head + 8'd3 + 8'(gap)));
       assert (cell_credit >= -9'sd1);
       assert (cells_nonnegative == (cell_credit >= 9'sd0));
       assert (cells_positive == (cell_credit >= 9'sd1));
