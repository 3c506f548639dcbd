diff --git a/tb/eco1_arbiter_steps.svh b/tb/eco1_arbiter_steps.svh
index 8a7d6f5..87693e4 100644
--- a/tb/eco1_arbiter_steps.svh
+++ b/tb/eco1_arbiter_steps.svh
@@ -524,3 +524,82 @@
     apb_write(REG_T_ERASE, 32'(t_erase));
     cycles(10);
   endtask
+
+  // Erase pairs. Every channel gets a transmit reset, and during its polls
+  // an erase of one die arrives and then an erase of another, so that both
+  // are ready in the first decision after the polls, where the older must
+  // reach the bus first. Each die of each channel is the younger one in two
+  // rounds, whose resets fall on core cycles of opposite parity, so that a
+  // die whose rank changes from one cycle to the next is met in both phases.
+  task automatic erase_pairs_in_age_order();
+    localparam int ROUNDS = 16;
+    int judged;
+    int misses;
+    judged = 0;
+    misses = 0;
+    for (int round = 0; round < ROUNDS; round++) begin
+      int younger;
+      int older;
+      realtime ready;
+      younger = round % 8;
+      older = (younger + 5) % 8;
+      for (int c = 0; c < 4; c++) begin
+        bus_events[c].delete();
+      end
+      monitor_record = 1'b1;
+      while ((longint'($realtime / core_period) % 2) != (round / 8)) begin
+        @(posedge core_clk);
+      end
+      for (int c = 0; c < 4; c++) begin
+        automatic int channel = c;
+        fork
+          pulse_tx_reset(channel, CHANNEL_RESET_NS);
+        join_none
+      end
+      #(CHANNEL_RESET_NS + 2.0);
+      for (int c = 0; c < 4; c++) begin
+        void'(erase_block(fresh_pa(c, older)));
+      end
+      wait_queues(2000.0);
+      cycles(4);
+      for (int c = 0; c < 4; c++) begin
+        void'(erase_block(fresh_pa(c, younger)));
+      end
+      wait_queues(2000.0);
+      ready = $realtime + 60 * core_period;
+      drain(20000.0, "erase pairs");
+      monitor_record = 1'b0;
+      for (int c = 0; c < 4; c++) begin
+        int first_work;
+        int last_poll;
+        first_work = -1;
+        last_poll = -1;
+        foreach (bus_events[c][j]) begin
+          if (bus_events[c][j].kind inside {EVENT_PROGRAM, EVENT_ERASE} && first_work < 0) begin
+            first_work = j;
+          end
+          if (bus_events[c][j].kind == EVENT_STATUS && first_work < 0) begin
+            last_poll = j;
+          end
+        end
+        if (first_work < 0 || last_poll < 0) begin
+          fail($sformatf("erase pairs: no polls, or no erase on channel %0d after the transmit reset of round %0d", c,
+                         round));
+        end else if (bus_events[c][last_poll].time_ns <= ready) begin
+          fail($sformatf("erase pairs: the polls of channel %0d in round %0d ended at %0.1f ns, before both erases were ready at %0.1f ns, so their order is not judged",
+                         c, round, bus_events[c][last_poll].time_ns, ready));
+        end else begin
+          judged++;
+          if (bus_events[c][first_work].die != older) begin
+            misses++;
+            fail($sformatf("channel %0d: the erase of die %0d went to the bus at %0.1f ns ahead of the older erase of die %0d, both ready since %0.1f ns",
+                           c, bus_events[c][first_work].die, bus_events[c][first_work].time_ns, older, ready));
+          end
+        end
+      end
+    end
+    $display("erase pairs: %0d pairs judged on the four channels, %0d of them out of age order", judged, misses);
+    for (int c = 0; c < 4; c++) begin
+      bus_events[c].delete();
+    end
+  endtask
diff --git a/tb/ftl_quad_tb.sv b/tb/ftl_quad_tb.sv
index 47ca982..1f51a9c 100644
--- a/tb/ftl_quad_tb.sv
+++ b/tb/ftl_quad_tb.sv
@@ -5666,7 +5666,7 @@ module ftl_quad_tb;
       "mapcache": return 45000.0;
       "latency": return 30000.0;
       "flash": return 130000.0;
-      "stall_idle": return 170000.0;
+      "stall_idle": return 260000.0;
       "park": return 30000.0;
       "cache_order": return 60000.0;
       "reset_apb": return 25000.0;
@@ -5833,6 +5833,7 @@ module ftl_quad_tb;
       test_stall_idle();
       held_reads_in_age_order();
       held_program_in_age_order();
+      erase_pairs_in_age_order();
       run_end();
     end
   end
