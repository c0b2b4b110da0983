diff -ruN a/tb/erj_tb.sv b/tb/erj_tb.sv
--- a/tb/erj_tb.sv
+++ b/tb/erj_tb.sv
@@ -190,6 +190,13 @@
   int          packets_done [LANES];
   int          last_done_cycle [LANES];
 
+  // span of a watched burst, for idle cycles between its words
+  bit          burst_watch [LANES];
+  int          burst_first [LANES];
+  int          burst_last [LANES];
+  int          burst_words [LANES];
+  int          drop_idle_cycles;
+
   // pipe senders
   int          pipe_queue [PIPES][$];
   int          pipe_release [PIPES][$];
@@ -761,6 +768,12 @@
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
@@ -1380,6 +1393,8 @@
     int late;
     int ahead;
     logic [31:0] status;
+    int flag_lanes;
+    bit alone;
     int head;
     int base;
     int taken;
@@ -1514,6 +1529,13 @@
     for (int i = 0; i < 100; i++)
       send(random_range(0, 3), random_packet(2, 128, 128, 0));
     wait_drained(1500, "before stale tags");
+
+    // earlier headers may have set any lane's flag, and none waits now, so clear every lane
+    for (int k = 0; k < LANES; k++)
+      ahb_write(lane_register(k, 20), 32'h0000_0001);
+    settle_status();
+    for (int k = 0; k < LANES; k++)
+      check_register(lane_register(k, 20), 0, '1, "OUT_OF_WINDOW cleared before stale tags");
     wait_cycles(20);
     send(1, new_stale(2, 8'(base + 99), 40, 100));
     send(2, new_stale(2, 8'(base + 50), 100, 0));
@@ -1530,6 +1552,50 @@
     check_counters(2, packets_done[2], 4, 0, "stale tags");
     check_register(lane_register(2, 4), {24'h80_0000, 8'(base + 120)}, 32'h80ff_ffff, "stale tags STATUS");
 
+    // the stale tags set lane 2's out-of-window flag alone, and only a 1 in bit 0 clears it
+    for (int k = 0; k < LANES; k++)
+      check_register(lane_register(k, 20), k == 2, '1, "OUT_OF_WINDOW after stale tags");
+    ahb_write(lane_register(2, 20), 32'hffff_fffe);
+    settle_status();
+    check_register(lane_register(2, 20), 1, '1, "OUT_OF_WINDOW after writing 0");
+    ahb_write(lane_register(2, 20), 32'h0000_0001);
+    settle_status();
+    check_register(lane_register(2, 20), 0, '1, "OUT_OF_WINDOW after writing 1");
+
+    // one more stale tag sets it again
+    send(0, new_stale(2, 8'(base + 110), 20, 0));
+    wait_cycles(40);
+    if (!pipes_idle())
+      fail("stale tag not accepted");
+    settle_status();
+    check_register(lane_register(2, 20), 1, '1, "OUT_OF_WINDOW after one more stale tag");
+    ahb_write(lane_register(2, 20), 32'h0000_0001);
+    settle_status();
+    check_register(lane_register(2, 20), 0, '1, "OUT_OF_WINDOW cleared again");
+
+    // a stale tag in each lane sets that lane's flag alone
+    flag_lanes = 0;
+    for (int lane = 0; lane < LANES; lane++) begin
+      send(PIPES - 1 - lane, new_stale(lane, 8'(lane_order[lane].size() + 200), random_range(1, 128), 0));
+      wait_cycles(40);
+      if (!pipes_idle())
+        fail($sformatf("stale tag of lane %0d not accepted", lane));
+      settle_status();
+      alone = 1'b1;
+      for (int k = 0; k < LANES; k++) begin
+        ahb_read(lane_register(k, 20), status);
+        if (status != 32'(k == lane)) begin
+          fail($sformatf("OUT_OF_WINDOW of lane %0d reads 0x%08h after a stale tag in lane %0d", k, status, lane));
+          alone = 1'b0;
+        end
+      end
+      ahb_write(lane_register(lane, 20), 32'h0000_0001);
+      settle_status();
+      check_register(lane_register(lane, 20), 0, '1, "OUT_OF_WINDOW cleared in each lane");
+      flag_lanes += alone;
+    end
+    $display("FIGURE flag_lanes %0d", flag_lanes);
+
     // a trickle of credit moves the head past two-beat headers at the window edge
     set_control(3, 1'b1, 20);
     consume_percent[3] = 0;
@@ -1650,6 +1716,45 @@
     end
   endtask
 
+  // Packets with a dropped header between each pair, held with their cells until the lane is
+  // enabled, must leave without an idle cycle. A one-word packet may carry a cell, and a minimum
+  // packet is one header byte without payload.
+  task automatic dropped_between(input int lane, input int count, input int kind, input string label);
+    int id;
+    int length;
+    int words;
+    set_control(lane, 1'b0, 255);
+    words = 0;
+    for (int i = 0; i < count; i++) begin
+      length = random_range(1, 60);
+      if (kind == 2)
+        id = new_packet(lane, 1, 0, 1'b0);
+      else if (kind == 1)
+        id = new_packet(lane, length, chance(50) ? random_range(1, 64 - length) : 0, 1'b0);
+      else
+        id = new_packet(lane, length, random_range(70, 120), 1'b0);
+      words += words_of(id);
+      send(lane, id);
+      if (i < count - 1)
+        send(lane, new_packet(lane, kind == 2 ? 1 : random_range(1, 128), kind == 2 ? 0 : random_range(0, 300), 1'b1));
+    end
+    while (!pipes_idle())
+      @(negedge clk);
+    wait_cycles(80);
+    burst_watch[lane] = 1'b1;
+    burst_first[lane] = -1;
+    burst_words[lane] = 0;
+    set_control(lane, 1'b1, 255);
+    wait_drained(1000, label);
+    burst_watch[lane] = 1'b0;
+    $display("drop: lane %0d sent %0d words in %0d cycles, %s", lane, burst_words[lane],
+             burst_last[lane] - burst_first[lane] + 1, label);
+    drop_idle_cycles += burst_last[lane] - burst_first[lane] + 1 - burst_words[lane];
+    if (burst_words[lane] != words || burst_last[lane] - burst_first[lane] + 1 != words)
+      fail($sformatf("%s: %0d words of %0d over %0d cycles", label, burst_words[lane], words,
+                     burst_last[lane] - burst_first[lane] + 1));
+  endtask
+
   // dropped headers retire without output or fetches
   task automatic test_drop();
     longint keyed[$];
@@ -1698,6 +1803,13 @@
     for (int i = 0; i < 5; i++)
       send(1, random_packet(1, 128, 200, 0));
     wait_drained(1000, "drop run");
+
+    // a dropped header between packets costs no idle cycle
+    drop_idle_cycles = 0;
+    dropped_between(3, 32, 2, "minimum packets with dropped heads between");
+    dropped_between(2, 24, 1, "one-word packets with dropped heads between");
+    dropped_between(2, 17, 0, "longer packets with dropped heads between");
+    $display("FIGURE drop_idle_cycles %0d", drop_idle_cycles);
     settle_status();
     for (int k = 0; k < LANES; k++) begin
       check_counters(k, packets_done[k], dropped_in_order(k), 0, "drop");
@@ -2049,6 +2161,26 @@
     for (int i = 0; i < 8; i++)
       send(i % PIPES, random_packet(0, 128, 500, 0));
     wait_drained(1000, "after a short reset");
+
+    // a core reset clears lane 1's out-of-window flag, and a stale tag taken in the first cycle
+    // after it sets lane 3's
+    send(1, new_stale(1, 8'(lane_order[1].size() + 200), random_range(1, 128), 0));
+    wait_cycles(40);
+    settle_status();
+    check_register(lane_register(1, 20), 1, '1, "OUT_OF_WINDOW before a core reset");
+    core_reset(1);
+    send(3, new_stale(3, 8'd200, random_range(1, 128), 0));
+    drive_header(3);
+    wait_cycles(40);
+    if (!pipes_idle())
+      fail("core reset: stale tag not accepted after the release");
+    settle_status();
+    for (int k = 0; k < LANES; k++)
+      check_register(lane_register(k, 20), k == 3, '1, "OUT_OF_WINDOW after a core reset");
+    check_register(lane_register(3, 12), 1, '1, "DROPPED_HEADERS after a stale tag in the first cycle");
+    ahb_write(lane_register(3, 20), 32'h0000_0001);
+    settle_status();
+    check_register(lane_register(3, 20), 0, '1, "OUT_OF_WINDOW cleared after a core reset");
   endtask
 
   // hresetn alone in mid-traffic
@@ -2106,6 +2238,38 @@
     settle_status();
     for (int k = 0; k < LANES; k++)
       check_counters(k, packets_done[k], dropped_in_order(k), 0, "after fabric reset");
+
+    // hresetn alone keeps lane 2's out-of-window flag, which reads 0 in the first cycle after
+    // the release and 1 again from the first snapshot
+    send(2, new_stale(2, 8'(lane_order[2].size() + 200), random_range(1, 128), 0));
+    wait_cycles(40);
+    settle_status();
+    check_register(lane_register(2, 20), 1, '1, "OUT_OF_WINDOW before hresetn");
+    for (int round = 0; round < 2; round++) begin
+      @(negedge hclk);
+      hresetn = 1'b0;
+      repeat (3) @(negedge hclk);
+      hresetn = 1'b1;
+      ahb_address(1'b1, 2'b10, round == 1, lane_register(2, 20), 3'd2);
+      @(negedge hclk);
+      ahb_idle();
+      ahb_hwdata = 32'h0000_0001;
+      @(posedge hclk);
+      value = ahb_hrdata;
+      #0.1;
+      ahb_hwdata = $urandom;
+      for (int k = 0; k < LANES; k++) begin
+        control_enable[k] = 1'b0;
+        control_limit[k] = 0;
+        words_allowed[k] = 1'b0;
+        disable_deadline[k] = cycle + 64;
+      end
+      if (round == 0 && value != 0)
+        fail($sformatf("OUT_OF_WINDOW reads 0x%08h in the first cycle after hresetn", value));
+      settle_status();
+      check_register(lane_register(2, 20), round == 0, '1,
+                     round == 0 ? "OUT_OF_WINDOW kept across hresetn" : "OUT_OF_WINDOW cleared in the first cycle after hresetn");
+    end
   endtask
 
   // every register
@@ -2240,8 +2404,13 @@
     check_register(lane_register(1, 4), 32'h8000_000b, '1, "lane 1 STATUS after release");
     check_register(lane_register(3, 4), 32'h8000_0000, '1, "lane 3 STATUS enabled");
 
-    // OUT_OF_WINDOW reads 0 in revision A, and a write of 1 resends the control words unchanged
-    check_register(lane_register(0, 20), 0, '1, "OUT_OF_WINDOW after stale tags");
+    // lane 0's stale headers set its OUT_OF_WINDOW flag alone, which only a 1 in bit 0 of byte 0 clears
+    for (int k = 0; k < LANES; k++)
+      check_register(lane_register(k, 20), k == 0, '1, "OUT_OF_WINDOW after stale tags");
+    ahb_write(lane_register(0, 21), 32'hffff_ffff, 3'd0);
+    ahb_write(lane_register(0, 20), 32'hffff_fffe);
+    settle_status();
+    check_register(lane_register(0, 20), 1, '1, "OUT_OF_WINDOW after writes without bit 0");
     ahb_write(lane_register(0, 20), 32'h0000_0001);
     settle_status();
     check_register(lane_register(0, 20), 0, '1, "OUT_OF_WINDOW after writing 1");
@@ -2666,6 +2835,64 @@
       check_counters(k, packets_done[k], 0, strays[k], "stray_cell");
   endtask
 
+  // headers waiting ahead of the window
+  task automatic test_flag_ahead();
+    int head;
+    string label;
+    watchdog_cycles = 16000;
+    enable_all(255);
+    for (int k = 0; k < LANES; k++)
+      for (int i = 0; i < 190 + 20 * k; i++)
+        send(k, one_word_packet(k));
+    wait_drained(2000, "flag_ahead: heads");
+    for (int k = 0; k < LANES; k++)
+      ahb_write(lane_register(k, 20), 32'h0000_0001);
+    for (int lane = 0; lane < LANES; lane++) begin
+      head = lane_order[lane].size() % 256;
+      set_control(lane, 1'b0, 255);
+      ahb_write(lane_register(lane, 20), 32'h0000_0001);
+      settle_status();
+      label = $sformatf("flag_ahead: lane %0d disabled at head %0d, flag cleared", lane, head);
+      check_register(lane_register(lane, 4), 32'(head), 32'h8000_7fff, {label, ", STATUS"});
+      for (int k = 0; k < LANES; k++)
+        check_register(lane_register(k, 20), 0, '1, {label, ", OUT_OF_WINDOW"});
+
+      // fill the window
+      for (int i = 0; i < WINDOW_DEPTH; i++)
+        send(i % PIPES, random_packet(lane, 128, 200, 0));
+      while (!pipes_idle())
+        wait_cycles(1);
+      wait_cycles(40);
+      settle_status();
+      label = $sformatf("flag_ahead: lane %0d tags %0d to %0d stored", lane, head, (head + WINDOW_DEPTH - 1) % 256);
+      check_register(lane_register(lane, 4), 32'(WINDOW_DEPTH) << 8 | 32'(head), 32'h8000_7fff, {label, ", STATUS"});
+      for (int k = 0; k < LANES; k++)
+        check_register(lane_register(k, 20), 0, '1, {label, ", OUT_OF_WINDOW"});
+
+      // six headers wait ahead of the window
+      for (int i = 0; i < 6; i++)
+        send(i % PIPES, new_packet(lane, random_range(1, 64), random_range(0, 200), 1'b0));
+      while (!pipes_idle())
+        wait_cycles(1);
+      wait_cycles(40);
+      settle_status();
+      label = $sformatf("flag_ahead: lane %0d tags %0d to %0d waiting ahead of the window", lane,
+                        (head + WINDOW_DEPTH) % 256, (head + WINDOW_DEPTH + 5) % 256);
+      check_register(lane_register(lane, 4), 32'(WINDOW_DEPTH) << 8 | 32'(head), 32'h8000_7fff, {label, ", STATUS"});
+      for (int k = 0; k < LANES; k++)
+        check_register(lane_register(k, 20), k == lane, '1, $sformatf("%s, lane %0d OUT_OF_WINDOW", label, k));
+
+      // drain, then clear
+      set_control(lane, 1'b1, 255);
+      wait_drained(2000, $sformatf("flag_ahead: lane %0d", lane));
+      ahb_write(lane_register(lane, 20), 32'h0000_0001);
+      settle_status();
+      label = $sformatf("flag_ahead: lane %0d drained and its flag cleared", lane);
+      for (int k = 0; k < LANES; k++)
+        check_register(lane_register(k, 20), 0, '1, $sformatf("%s, lane %0d OUT_OF_WINDOW", label, k));
+    end
+  endtask
+
   // test selection, one process per test; +test=A+B runs both in one run, since the bench holds twelve runs
   string test_list [$];
   string current_test = "";
@@ -2675,7 +2902,7 @@
   function automatic bit known_test(input string name);
     return name inside {"workload", "random_lanes", "fixed_lanes", "out_of_order", "bank_conflict", "window", "drop",
                         "credits", "core_reset", "fabric_reset", "registers", "reference", "reset_enable",
-                        "reset_flag_clear", "reset_control", "stray_cell"};
+                        "reset_flag_clear", "reset_control", "stray_cell", "flag_ahead"};
   endfunction
 
   // settle and reset between tests
@@ -2898,6 +3125,16 @@
         test_finished = 1'b1;
       end
     end
+  end
+
+  initial begin
+    forever begin
+      @(test_index);
+      if (current_test == "flag_ahead") begin
+        test_flag_ahead();
+        test_finished = 1'b1;
+      end
+    end
   end
 
 endmodule
