diff -ruN a/tb/erj_tb.sv b/tb/erj_tb.sv
--- a/tb/erj_tb.sv
+++ b/tb/erj_tb.sv
@@ -187,6 +187,12 @@
   int          packets_done [LANES];
   int          last_done_cycle [LANES];
 
+  // span of a watched burst, for idle cycles between its words
+  bit          burst_watch [LANES];
+  int          burst_first [LANES];
+  int          burst_last [LANES];
+  int          burst_words [LANES];
+
   // pipe senders
   int          pipe_queue [PIPES][$];
   int          pipe_release [PIPES][$];
@@ -699,6 +705,12 @@
       fail($sformatf("lane %0d receiver overrun: %0d words held, credit limit %0d", lane, held[lane], capacity[lane]));
     held[lane]++;
     received[lane]++;
+    if (burst_watch[lane]) begin
+      if (burst_first[lane] < 0)
+        burst_first[lane] = cycle;
+      burst_last[lane] = cycle;
+      burst_words[lane]++;
+    end
     if (cycle >= window_start && cycle < window_end) begin
       if (window_words[lane] < cycle - window_start && window_gap[lane] < 0)
         window_gap[lane] = window_start + window_words[lane];
@@ -1338,6 +1350,26 @@
     check_counters(2, 120, 4, 0, "stale tags");
     check_register(lane_register(2, 4), 32'h8000_0000 | 120, 32'h80ff_ffff, "stale tags STATUS");
 
+    // the stale tags set lane 2's out-of-window flag alone, and only a 1 in bit 0 clears it
+    for (int k = 0; k < LANES; k++)
+      check_register(lane_register(k, 20), k == 2, '1, "OUT_OF_WINDOW after stale tags");
+    ahb_write(lane_register(2, 20), 32'hffff_fffe);
+    wait_cycles(20);
+    check_register(lane_register(2, 20), 1, '1, "OUT_OF_WINDOW after writing 0");
+    ahb_write(lane_register(2, 20), 32'h0000_0001);
+    wait_cycles(20);
+    check_register(lane_register(2, 20), 0, '1, "OUT_OF_WINDOW after writing 1");
+
+    // one more stale tag sets it again
+    send(0, new_stale(2, 8'd110, 20, 0));
+    wait_cycles(40);
+    if (!pipes_idle())
+      fail("stale tag 110 not accepted");
+    check_register(lane_register(2, 20), 1, '1, "OUT_OF_WINDOW after tag 110");
+    ahb_write(lane_register(2, 20), 32'h0000_0001);
+    wait_cycles(20);
+    check_register(lane_register(2, 20), 0, '1, "OUT_OF_WINDOW cleared again");
+
     // a trickle of credit moves the head past two-beat headers at the window edge
     set_control(3, 1'b1, 20);
     consume_percent[3] = 0;
@@ -1357,6 +1389,7 @@
   task automatic test_drop();
     longint keyed[$];
     int id;
+    int words;
     watchdog_cycles = 7000;
     enable_all(32);
     for (int k = 0; k < LANES; k++)
@@ -1389,6 +1422,32 @@
     for (int i = 0; i < 5; i++)
       send(1, random_packet(1, 128, 200, 0));
     wait_drained(1000, "drop run");
+
+    // packets of two or three words with a dropped header between each pair, held with their cells
+    // until the lane is enabled, leave without an idle cycle
+    set_control(2, 1'b0, 255);
+    words = 0;
+    for (int i = 0; i < 17; i++) begin
+      id = new_packet(2, random_range(1, 60), random_range(70, 120), 1'b0);
+      words += words_of(id);
+      send(2, id);
+      if (i < 16)
+        send(2, new_packet(2, random_range(1, 128), random_range(0, 300), 1'b1));
+    end
+    while (!pipes_idle())
+      @(negedge clk);
+    wait_cycles(80);
+    burst_watch[2] = 1'b1;
+    burst_first[2] = -1;
+    burst_words[2] = 0;
+    set_control(2, 1'b1, 255);
+    wait_drained(1000, "dropped heads between packets");
+    burst_watch[2] = 1'b0;
+    $display("drop: lane 2 sent %0d words in %0d cycles with a dropped head between each packet", burst_words[2],
+             burst_last[2] - burst_first[2] + 1);
+    if (burst_words[2] != words || burst_last[2] - burst_first[2] + 1 != words)
+      fail($sformatf("drop: %0d words of %0d over %0d cycles with dropped heads between packets", burst_words[2], words,
+                     burst_last[2] - burst_first[2] + 1));
     settle_status();
     for (int k = 0; k < LANES; k++) begin
       check_counters(k, packets_done[k], dropped_in_order(k), 0, "drop");
@@ -1763,7 +1822,17 @@
     check_counters(1, 11, 0, 0, "lane 1 after release");
     check_register(lane_register(1, 4), 32'h8000_000b, '1, "lane 1 STATUS after release");
     check_register(lane_register(3, 4), 32'h8000_0000, '1, "lane 3 STATUS enabled");
-    check_register(lane_register(0, 20), 0, '1, "reserved after traffic");
+
+    // lane 0's stale headers set its out-of-window flag, which a 1 in bit 0 of byte 0 clears
+    for (int k = 0; k < LANES; k++)
+      check_register(lane_register(k, 20), k == 0, '1, "OUT_OF_WINDOW after traffic");
+    ahb_write(lane_register(0, 21), 32'hffff_ffff, 3'd0);
+    ahb_write(lane_register(0, 20), 32'hffff_fffe);
+    wait_cycles(20);
+    check_register(lane_register(0, 20), 1, '1, "OUT_OF_WINDOW after writes without bit 0");
+    ahb_write(lane_register(0, 20), 32'hffff_ff01, 3'd0);
+    wait_cycles(20);
+    check_register(lane_register(0, 20), 0, '1, "OUT_OF_WINDOW after writing 1");
   endtask
 
   // replay of the reference model's cases
