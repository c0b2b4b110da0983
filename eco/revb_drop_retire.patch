diff -ruN a/rtl/erj_lane_head.sv b/rtl/erj_lane_head.sv
--- a/rtl/erj_lane_head.sv
+++ b/rtl/erj_lane_head.sv
@@ -179,10 +179,11 @@
   assign advance = drop_retire | (go & word_last);
   assign claim = go & word_need_cell;
 
-  // An advance steps over a valid dropped next entry, unless the head is dropped itself. The
-  // lane's skip_select input enables it and the top ties it low, so revision A keeps the idle
-  // cycle. Revision B holds the enable high from a spare cell, which leaves the loop as timed here.
-  assign skip_next = skip_select & next_valid & next_drop & ~head_drop;
+  // an advance also steps over a valid dropped next entry, unless the head is dropped itself;
+  // the skip_select input is left unread
+  assign skip_next = next_valid & next_drop & ~head_drop;
+  logic unused_skip_select;
+  assign unused_skip_select = skip_select;
 
   // lookahead descriptors
   assign write_descriptor = {write_drop, write_two_beats, write_rotation, write_first_cell, write_flush,
