diff -ruN a/rtl/erj_lane_head.sv b/rtl/erj_lane_head.sv
--- a/rtl/erj_lane_head.sv
+++ b/rtl/erj_lane_head.sv
@@ -178,12 +178,8 @@
   assign advance = drop_retire | (go & word_last);
   assign claim = go & word_need_cell;
 
-  // Revision A ties this select low. Revision B drives it from next_valid, next_drop and head_drop,
-  // all flops, so that an advance also steps over a dropped next entry. The tie cell keeps the
-  // paths that it selects through synthesis.
-  erj_tie_low u_skip_next_tie (
-    .low (skip_next)
-  );
+  // an advance also steps over a valid dropped next entry, unless the head is dropped itself
+  assign skip_next = next_valid & next_drop & ~head_drop;
 
   // lookahead descriptors
   assign write_descriptor = {write_drop, write_two_beats, write_rotation, write_first_cell, write_flush,
