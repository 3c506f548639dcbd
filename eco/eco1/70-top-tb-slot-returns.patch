diff --git a/tb/eco1_slot_steps.svh b/tb/eco1_slot_steps.svh
new file mode 100644
index 0000000..d30fa38
--- /dev/null
+++ b/tb/eco1_slot_steps.svh
@@ -0,0 +1,122 @@
+// Command-router step of functional ECO 1: sends that meet slot returns of
+// other dies. Included into the body of ftl_quad_tb, whose helpers it uses.
+
+  // The router counts each die's slots from its sends and the returns of its
+  // channel. A send in the same cycle as another die's return must lower the
+  // sent die's count, or the die is later sent a fifth operation, which
+  // overwrites a slot and shows as a completion out of slot order
+  // (specification, section Command router; interface document, section
+  // Partition ports).
+  // Returns come one a cycle only in the burst of aborts after a transmit
+  // reset, four at a time against the partition's completion credits, and
+  // eight cycles apart. Each channel gets such a burst with every die full
+  // and a chain of sends queued behind a program of die 0, so that every die
+  // of the channel is sent something in a cycle in which another die
+  // returns a slot. Every die is full again after its send, and one more
+  // program of each die, queued at the end, finds it full.
+  task automatic sends_beside_abort_returns();
+    localparam int LONG_ERASE = 15;
+    localparam int SHORT_ERASE = 4;
+    int saved_erase;
+    int erases_before [4];
+    int chain_start [4];
+    int beats_before;
+
+    // pclk at 1 ns, so that the poller keeps up with about 200 completions
+    saved_erase = t_erase;
+    @(posedge pclk);
+    pclk_half = 0.5;
+    repeat (4) @(posedge pclk);
+
+    // Die 7 of each channel completes last, so each channel's returns of
+    // the burst start at die 0.
+    for (int channel = 0; channel < 4; channel++) begin
+      void'(erase_block(fresh_pa(channel, 7)));
+    end
+    drain(5000.0, "sends beside abort returns, first erases");
+    t_erase = LONG_ERASE;
+    set_model_times();
+    apb_write(REG_T_ERASE, 32'(t_erase));
+
+    // Four slots of every die taken, one channel after another. Dies 5 and 6
+    // hold a program behind their first erase, whose data has begun, so the
+    // reset aborts two of their slots and the burst has a third group of
+    // returns. The gap keeps the channels' later completions apart.
+    beats_before = data_taken;
+    for (int channel = 0; channel < 4; channel++) begin
+      erases_before[channel] = bus_event_count[channel][EVENT_ERASE];
+      for (int die = 0; die < 8; die++) begin
+        void'(erase_block(fresh_pa(channel, die)));
+      end
+      void'(program_page(fresh_pa(channel, 5), 1'b1));
+      void'(program_page(fresh_pa(channel, 6), 1'b1));
+      for (int round = 0; round < 3; round++) begin
+        for (int die = 0; die < 8; die++) begin
+          if (!(round == 2 && (die == 5 || die == 6))) begin
+            void'(erase_block(fresh_pa(channel, die)));
+          end
+        end
+      end
+      while (command_queue.size() > 0 || cmd_valid) begin
+        @(posedge core_clk);
+      end
+      cycles(60);
+    end
+    for (int channel = 0; channel < 4; channel++) begin
+      while (bus_event_count[channel][EVENT_ERASE] < erases_before[channel] + 8
+             || data_taken < beats_before + 8 * xfer_words) begin
+        @(posedge core_clk);
+      end
+    end
+
+    // The chains. Returns of the burst reach the router at cycles w to w+3
+    // (dies 0 to 3), w+8 to w+11 (dies 4 to 7) and w+16 (die 5 or 6 again).
+    // The program of die 0 waits for die 0's return and leaves at w+1, the
+    // next two follow one a cycle, the erase of die 3 leaves at w+8 after its
+    // four-cycle hold, and so on. Then the two dies with an aborted program
+    // are filled again.
+    for (int channel = 0; channel < 4; channel++) begin
+      chain_start[channel] = commands_taken + 10 * channel;
+      for (int die = 0; die < 8; die++) begin
+        if (die == 3 || die == 7) begin
+          void'(erase_block(fresh_pa(channel, die)));
+        end else begin
+          void'(program_page(fresh_pa(channel, die), 1'b1));
+        end
+      end
+      void'(erase_block(fresh_pa(channel, 5)));
+      void'(erase_block(fresh_pa(channel, 6)));
+    end
+
+    // One program more for every die. Each waits in the router until its
+    // die completes an erase, and the dies finish in the order of these
+    // programs, each some cycles after the one before.
+    for (int channel = 0; channel < 4; channel++) begin
+      for (int die = 0; die < 8; die++) begin
+        void'(program_page(fresh_pa(channel, die), 1'b1));
+      end
+    end
+
+    // A short erase time from here on, for the erases left in the slots.
+    // No erase can start now, since every die is busy.
+    t_erase = SHORT_ERASE;
+    set_model_times();
+    apb_write(REG_T_ERASE, 32'(t_erase));
+
+    // a transmit reset of each channel once its chain waits in the router
+    for (int channel = 0; channel < 4; channel++) begin
+      while (commands_taken < chain_start[channel] + 4) begin
+        @(posedge core_clk);
+      end
+      cycles(6);
+      pulse_tx_reset(channel, CHANNEL_RESET_NS);
+    end
+    drain(20000.0, "sends beside abort returns");
+
+    t_erase = saved_erase;
+    set_model_times();
+    apb_write(REG_T_ERASE, 32'(t_erase));
+    @(posedge pclk);
+    pclk_half = PCLK_HALF_NS;
+    repeat (4) @(posedge pclk);
+  endtask
diff --git a/tb/ftl_quad_tb.sv b/tb/ftl_quad_tb.sv
index e5fb2bd..513d794 100644
--- a/tb/ftl_quad_tb.sv
+++ b/tb/ftl_quad_tb.sv
@@ -198,7 +198,7 @@ module ftl_quad_tb;
     core_cycle <= core_cycle + 1;
   end
 
-  // pclk_half changes only in reset_apb's fast-pclk step
+  // pclk_half changes only in reset_apb's fast-pclk step and at reset_tx's end
   real pclk_half = PCLK_HALF_NS;
 
   initial begin
@@ -5337,6 +5337,9 @@ module ftl_quad_tb;
 
     // a die suspended through a transmit reset
     suspend_through_reset(2, 1'b0);
+
+    // sends of the command router beside the aborts' slot returns
+    sends_beside_abort_returns();
   endtask
 
   // ---------------------------------------------------------------------------
@@ -5897,4 +5900,5 @@ module ftl_quad_tb;
 `include "eco1_arbiter_steps.svh"
 `include "eco1_order_steps.svh"
 `include "eco1_apb_steps.svh"
+`include "eco1_slot_steps.svh"
 endmodule
