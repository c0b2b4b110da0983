diff -ruN a/rtl/erj_lane_head.sv b/rtl/erj_lane_head.sv
--- a/rtl/erj_lane_head.sv
+++ b/rtl/erj_lane_head.sv
@@ -179,11 +179,11 @@
   assign advance = drop_retire | (go & word_last);
   assign claim = go & word_need_cell;
 
-  // Revision A takes this select from the lane's skip_select input, which the top ties low, so
-  // that the lane's timing and repair see the long step and the select's fanout as live logic.
-  // Revision B drives it from next_valid, next_drop and head_drop, all flops, so that an advance
-  // also steps over a dropped next entry.
-  assign skip_next = skip_select;
+  // an advance also steps over a valid dropped next entry, unless the head is dropped itself;
+  // the skip_select input is left unread
+  assign skip_next = next_valid & next_drop & ~head_drop;
+  logic unused_skip_select;
+  assign unused_skip_select = skip_select;
 
   // lookahead descriptors
   assign write_descriptor = {write_drop, write_two_beats, write_rotation, write_first_cell, write_flush,
