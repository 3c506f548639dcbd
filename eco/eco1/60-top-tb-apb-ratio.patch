diff --git a/tb/eco1_apb_steps.svh b/tb/eco1_apb_steps.svh
new file mode 100644
index 0000000..dae9eea
--- /dev/null
+++ b/tb/eco1_apb_steps.svh
@@ -0,0 +1,63 @@
+// APB step of functional ECO 1: CPL_POP reads at several ratios of pclk to
+// core_clk. Included into the body of ftl_quad_tb, whose helpers it uses.
+
+  // CPL_POP reads with pclk faster than core_clk. Completions are held in the
+  // queue, then popped one at a time at four pclk periods, so that the
+  // acknowledge comes back after odd and even counts of pclk cycles. Each pop
+  // must return one entry and remove exactly that one, so CPL_COUNT falls by
+  // one a pop (interface document, section APB: an access returns its
+  // register's value at any ratio of pclk to core_clk, and a CPL_POP read
+  // returns the head and removes it).
+  task automatic cpl_pop_fast_pclk();
+    localparam int QUEUED = 12;
+    real halves [4] = '{0.35, 0.45, 0.6, 0.8};
+    logic [31:0] value;
+    logic [31:0] word;
+    realtime start;
+    int popped;
+
+    // completions held, with the poller stopped
+    poll_completions = 1'b0;
+    #(200.0);
+    while (apb_busy) begin
+      @(posedge pclk);
+    end
+    for (int k = 0; k < QUEUED; k++) begin
+      void'(erase_block(fresh_pa(k % 4, k / 4 + 2)));
+    end
+    start = $realtime;
+    do begin
+      #(100.0);
+      apb_read(REG_CPL_COUNT, value);
+    end while (value[5:0] < QUEUED && $realtime - start < 10000.0);
+    if (value[5:0] != QUEUED) begin
+      fail($sformatf("CPL_POP with a fast pclk: CPL_COUNT reads %0d with %0d erases done", value[5:0], QUEUED));
+    end
+
+    popped = 0;
+    for (int k = 0; k < QUEUED; k++) begin
+      @(posedge pclk);
+      pclk_half = halves[k % 4];
+      repeat (4) @(posedge pclk);
+      apb_read(REG_CPL_POP, word);
+      if (!word[31]) begin
+        fail($sformatf("CPL_POP with pclk at %0.1f ns: pop %0d of %0d read %h, no entry", 2.0 * pclk_half,
+                       k + 1, QUEUED, word));
+      end else begin
+        on_completion(word);
+        popped++;
+      end
+      apb_read(REG_CPL_COUNT, value);
+      if (int'(value[5:0]) != QUEUED - popped) begin
+        fail($sformatf("CPL_POP with pclk at %0.1f ns: CPL_COUNT reads %0d after %0d pops of %0d entries, so a pop removed more than its own entry",
+                       2.0 * pclk_half, value[5:0], popped, QUEUED));
+        break;
+      end
+    end
+    $display("CPL_POP with a fast pclk: %0d of %0d entries popped at pclk periods of 0.7 to 1.6 ns", popped, QUEUED);
+    @(posedge pclk);
+    pclk_half = PCLK_HALF_NS;
+    repeat (4) @(posedge pclk);
+    poll_completions = 1'b1;
+    drain(5000.0, "CPL_POP with a fast pclk");
+  endtask
diff --git a/tb/ftl_quad_tb.sv b/tb/ftl_quad_tb.sv
index 6f9e23a..e5fb2bd 100644
--- a/tb/ftl_quad_tb.sv
+++ b/tb/ftl_quad_tb.sv
@@ -5491,6 +5491,7 @@ module ftl_quad_tb;
     apb_reset_across_access();
     apb_fast_pclk();
     presetn_after_last_access();
+    cpl_pop_fast_pclk();
   endtask
 
   // ---------------------------------------------------------------------------
@@ -5895,4 +5896,5 @@ module ftl_quad_tb;
 `include "eco1_reset_steps.svh"
 `include "eco1_arbiter_steps.svh"
 `include "eco1_order_steps.svh"
+`include "eco1_apb_steps.svh"
 endmodule
