diff --git a/rtl/channel/ch_age_matrix.sv b/rtl/channel/ch_age_matrix.sv
index ba23cae..23ed87e 100644
--- a/rtl/channel/ch_age_matrix.sv
+++ b/rtl/channel/ch_age_matrix.sv
@@ -1,14 +1,16 @@
 // Registered age matrix over the eight dies. Each die's front stamp is the
 // arrival stamp of its read in flight, or else of its queue head; the
 // program-work matrix has no reads in flight and takes the stamp of each
-// die's oldest open slot. Stamps are arrival counts compared modulo
-// 2**STAMP_W, so a die whose front has waited for more than half that many
-// arrivals can be ordered as younger for a while. That never holds a die for
-// longer than another half turn of the counter. The front stamps are
-// registered before the compare, so the matrix follows a change of front two
-// cycles later. A die's read front changes only when its read is granted or
-// its head is loaded; the slots give their next front a cycle early, so the
-// program-work matrix is current whenever a die can request work.
+// die's oldest open slot. Stamps are arrival counts modulo 2**STAMP_W, and
+// each front also comes with the number of times that count has wrapped
+// since it arrived, capped at two. Fronts rank by wraps first and then by
+// stamp, so a front from an earlier turn of the count is always older, and
+// the ranks form one order with a single oldest die in every set. The front
+// stamps are registered before the compare, so the matrix follows a change
+// of front two cycles later. A die's read front changes only when its read
+// is granted or its head is loaded; the slots give their next front a cycle
+// early, so the program-work matrix is current whenever a die can request
+// work.
 module ch_age_matrix
   import ftl_pkg::*;
 #(
@@ -19,30 +21,38 @@ module ch_age_matrix
   input  logic [DIES-1:0]              inflight_valid,
   input  logic [DIES-1:0][STAMP_W-1:0] inflight_stamp,
   input  logic [DIES-1:0][STAMP_W-1:0] head_stamp,
+  input  logic [DIES-1:0][1:0]         inflight_turns,
+  input  logic [DIES-1:0][1:0]         head_turns,
   output logic [DIES-1:0][DIES-1:0]    older
 );
 
   logic [DIES-1:0][STAMP_W-1:0] front_stamp;
+  logic [DIES-1:0][1:0]         front_turns;
   logic [DIES-1:0][DIES-1:0]    older_next;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       front_stamp <= '0;
+      front_turns <= '0;
     end else begin
       for (int d = 0; d < DIES; d++) begin
         front_stamp[d] <= inflight_valid[d] ? inflight_stamp[d] : head_stamp[d];
+        front_turns[d] <= inflight_valid[d] ? inflight_turns[d] : head_turns[d];
       end
     end
   end
 
-  // pairwise compare, ties to the lower die
+  // pairwise compare, more wraps first, then the lower stamp, ties to the
+  // lower die
   always_comb begin
     older_next = '0;
     for (int i = 0; i < DIES; i++) begin
       for (int j = i + 1; j < DIES; j++) begin
-        logic [STAMP_W-1:0] difference;
-        difference = front_stamp[i] - front_stamp[j];
-        older_next[i][j] = difference[STAMP_W-1] || (difference == '0);
+        if (front_turns[i] != front_turns[j]) begin
+          older_next[i][j] = front_turns[i] > front_turns[j];
+        end else begin
+          older_next[i][j] = front_stamp[i] <= front_stamp[j];
+        end
         older_next[j][i] = !older_next[i][j];
       end
     end
diff --git a/rtl/channel/ch_arbiter.sv b/rtl/channel/ch_arbiter.sv
index f8182b6..93158a3 100644
--- a/rtl/channel/ch_arbiter.sv
+++ b/rtl/channel/ch_arbiter.sv
@@ -329,8 +329,9 @@ module ch_arbiter
   assign work_waiting = |work_pending;
 
   // The front is the die of the oldest waiting work, registered so that no
-  // age reduction enters the decision loop. Stamps that wrap can leave no
-  // oldest or two, so the lowest such die stands in.
+  // age reduction enters the decision loop. The matrix ranks by wraps and
+  // then by stamp, so it always finds exactly one oldest; the lowest waiting
+  // die is kept only as a guard and never stands in.
   always_comb begin
     work_front_next = lowest(oldest(work_pending, older_work));
     if (work_front_next == '0) begin
@@ -451,7 +452,7 @@ module ch_arbiter
     if (rst_n && issue_resume) begin
       resume_alone : assert (issue_op && !issue_poll && !issue_read && !issue_suspend);
     end
-    // at most one die per decision, also if stamps were to wrap
+    // at most one die per decision, also after the stamps wrap
     if (rst_n) begin
       grant_onehot : assert ($onehot0(winner));
       front_onehot : assert ($onehot0(work_front));
diff --git a/rtl/channel/ch_read_queue.sv b/rtl/channel/ch_read_queue.sv
index dd90bdc..85570e2 100644
--- a/rtl/channel/ch_read_queue.sv
+++ b/rtl/channel/ch_read_queue.sv
@@ -4,6 +4,9 @@
 // clock gates, so an entry is clocked only when it is written or in reset.
 // A head register per die holds a copy of the oldest entry for the arbiter.
 // It reloads one cycle after a pop, which the die's own array-read time hides.
+// Per die we also count the entries stamped before the last wrap of the
+// arrival count and before the wrap ahead of it, so the age matrix knows how
+// many turns of the count the head and the read in flight have waited.
 module ch_read_queue
   import ftl_pkg::*;
 #(
@@ -28,6 +31,8 @@ module ch_read_queue
   output logic [DIES-1:0][DIE_ADDR_W-1:0]     head_addr,
   output logic [DIES-1:0][TAG_W-1:0]          head_tag,
   output logic [DIES-1:0][STAMP_W-1:0]        head_stamp,
+  output logic [DIES-1:0][1:0]                head_turns,
+  output logic [DIES-1:0][1:0]                popped_turns,
 
   // occupancy after this cycle's write and pop
   output logic [DIES-1:0][4:0]                queued_next,
@@ -37,6 +42,7 @@ module ch_read_queue
   localparam int WORD_W = TAG_W + DIE_ADDR_W + STAMP_W;
 
   logic [STAMP_W-1:0]             arrival_stamp;
+  logic                           stamp_wrap;
   logic [WORD_W-1:0]              write_word;
   logic [WORD_W-1:0]              write_word_masked;
 
@@ -48,6 +54,8 @@ module ch_read_queue
   logic [DIES-1:0]                head_load;
   logic [DIES-1:0]                head_clk;
   logic [DIES-1:0][WORD_W-1:0]    head_word;
+  logic [DIES-1:0][4:0]           past_turn_count;
+  logic [DIES-1:0][4:0]           early_turn_count;
 
   logic [WORD_W-1:0]              entry_word [DIES][RQ_DEPTH];
   logic                           entry_clk [DIES][RQ_DEPTH];
@@ -61,6 +69,9 @@ module ch_read_queue
     end
   end
 
+  // the entry written with the last stamp of a turn ends that turn
+  assign stamp_wrap = write_valid && (arrival_stamp == '1);
+
   // Every entry gate opens during reset, and the write bus is forced to zero
   // there, so one shared mask gives every entry its synchronous reset.
   assign write_word = {arrival_stamp, write_addr, write_tag};
@@ -97,6 +108,37 @@ module ch_read_queue
       end
     end
 
+    // turns waited
+    // Entries leave a die in arrival order, so those from before a wrap are
+    // always the oldest ones and a count per wrap says which they are.
+    logic [4:0] past_after_pop;
+    logic [4:0] early_after_pop;
+
+    assign past_after_pop = past_turn_count[d] - 5'(die_pop[d] && (past_turn_count[d] != '0));
+    assign early_after_pop = early_turn_count[d] - 5'(die_pop[d] && (early_turn_count[d] != '0));
+    assign head_turns[d] = (early_turn_count[d] != '0) ? 2'd2 : (past_turn_count[d] != '0) ? 2'd1 : 2'd0;
+
+    always_ff @(posedge clk) begin
+      if (!rst_n) begin
+        past_turn_count[d] <= '0;
+        early_turn_count[d] <= '0;
+        popped_turns[d] <= '0;
+      end else begin
+        if (stamp_wrap) begin
+          past_turn_count[d] <= queued_next[d];
+          early_turn_count[d] <= past_after_pop;
+        end else begin
+          past_turn_count[d] <= past_after_pop;
+          early_turn_count[d] <= early_after_pop;
+        end
+        if (die_pop[d]) begin
+          popped_turns[d] <= (stamp_wrap && (head_turns[d] != 2'd2)) ? head_turns[d] + 1'b1 : head_turns[d];
+        end else if (stamp_wrap && (popped_turns[d] != 2'd2)) begin
+          popped_turns[d] <= popped_turns[d] + 1'b1;
+        end
+      end
+    end
+
     // entries
     for (genvar e = 0; e < RQ_DEPTH; e++) begin : g_entry
       ftl_clock_gate u_entry_gate (
diff --git a/rtl/channel/ch_slots.sv b/rtl/channel/ch_slots.sv
index 0757416..9c3304b 100644
--- a/rtl/channel/ch_slots.sv
+++ b/rtl/channel/ch_slots.sv
@@ -7,7 +7,8 @@
 // program-data stream. After a transmit reset the programs whose data has
 // begun to arrive and that were not granted are popped and aborted here.
 // Each slot keeps the arrival stamp of its command, and the front stamp of a
-// die (its oldest open slot) goes to the program-work age matrix.
+// die (its oldest open slot) goes to the program-work age matrix, with the
+// number of wraps of the arrival count since it arrived, capped at two.
 module ch_slots
   import ftl_pkg::*;
 #(
@@ -55,6 +56,7 @@ module ch_slots
   output logic [DIES-1:0]                   suspend_allowed,
   output logic [DIES-1:0][DIE_ADDR_W-1:0]   active_addr,
   output logic [DIES-1:0][STAMP_W-1:0]      front_stamp_next,
+  output logic [DIES-1:0][1:0]              front_turns_next,
   output logic                              aborting,
 
   // to the completion path
@@ -84,6 +86,7 @@ module ch_slots
   logic [STAMP_W-1:0]             slot_stamp [TOTAL];
   logic [STAMP_W-1:0]             arrival_stamp;
   logic [STAMP_W-1:0]             stamp_masked;
+  logic                           stamp_wrap;
   logic                           slot_clk [TOTAL];
 
   // per-die ring
@@ -91,6 +94,8 @@ module ch_slots
   logic [DIES-1:0][1:0]           grant_ptr;
   logic [DIES-1:0][1:0]           free_ptr;
   logic [DIES-1:0][2:0]           pending_count;
+  logic [DIES-1:0][2:0]           past_turn_count;
+  logic [DIES-1:0][2:0]           early_turn_count;
 
   // program order
   logic [4:0]                     order_die_slot [ORDER_DEPTH];
@@ -131,6 +136,9 @@ module ch_slots
     end
   end
 
+  // the command stamped last in a turn ends that turn
+  assign stamp_wrap = pe_valid && (arrival_stamp == '1);
+
   // payload written once per allocation; reset through the shared mask
   assign payload_masked = rst_n ? {pe_erase, pe_addr, pe_tag} : '0;
   assign stamp_masked = rst_n ? arrival_stamp : '0;
@@ -227,6 +235,32 @@ module ch_slots
     assign front_stamp_next[d] = (allocate && (alloc_ptr[d] == front_ptr)) ? arrival_stamp
                                                                            : slot_stamp[{3'(d), front_ptr}];
 
+    // turns waited
+    // Open slots leave a die in arrival order, so those from before a wrap
+    // are always the oldest ones and a count per wrap says which they are.
+    logic [2:0] pending_next;
+    logic [2:0] past_after_advance;
+    logic [2:0] early_after_advance;
+    logic [2:0] past_next;
+    logic [2:0] early_next;
+
+    assign pending_next = pending_count[d] + 3'(allocate) - 3'(advance);
+    assign past_after_advance = past_turn_count[d] - 3'(advance && (past_turn_count[d] != '0));
+    assign early_after_advance = early_turn_count[d] - 3'(advance && (early_turn_count[d] != '0));
+    assign past_next = stamp_wrap ? pending_next : past_after_advance;
+    assign early_next = stamp_wrap ? past_after_advance : early_after_advance;
+    assign front_turns_next[d] = (early_next != '0) ? 2'd2 : (past_next != '0) ? 2'd1 : 2'd0;
+
+    always_ff @(posedge clk) begin
+      if (!rst_n) begin
+        past_turn_count[d] <= '0;
+        early_turn_count[d] <= '0;
+      end else begin
+        past_turn_count[d] <= past_next;
+        early_turn_count[d] <= early_next;
+      end
+    end
+
     always_ff @(posedge clk) begin
       if (!rst_n) begin
         alloc_ptr[d] <= '0;
diff --git a/rtl/channel/ftl_channel.sv b/rtl/channel/ftl_channel.sv
index b47f002..7574592 100644
--- a/rtl/channel/ftl_channel.sv
+++ b/rtl/channel/ftl_channel.sv
@@ -123,6 +123,8 @@ module ftl_channel
   logic [DIES-1:0][DIE_ADDR_W-1:0] head_addr;
   logic [DIES-1:0][TAG_W-1:0]     head_tag;
   logic [DIES-1:0][STAMP_W-1:0]   head_stamp;
+  logic [DIES-1:0][1:0]           head_turns;
+  logic [DIES-1:0][1:0]           popped_turns;
   logic [DIES-1:0][4:0]           queued_next;
   logic                           queue_busy;
 
@@ -152,6 +154,7 @@ module ftl_channel
   logic [DIES-1:0][TAG_W-1:0]     inflight_tag;
   logic [DIES-1:0][STAMP_W-1:0]   inflight_stamp;
   logic [DIES-1:0][WORK_STAMP_W-1:0] work_front_stamp;
+  logic [DIES-1:0][1:0]           work_front_turns;
   logic [DIES-1:0][DIES-1:0]      older_work;
   logic [DIES-1:0]                work_suspended;
   logic [DIES-1:0]                complete_valid;
@@ -368,6 +371,8 @@ module ftl_channel
     .head_addr(head_addr),
     .head_tag(head_tag),
     .head_stamp(head_stamp),
+    .head_turns(head_turns),
+    .popped_turns(popped_turns),
     .queued_next(queued_next),
     .busy(queue_busy)
   );
@@ -404,6 +409,7 @@ module ftl_channel
     .suspend_allowed(suspend_allowed),
     .active_addr(active_addr),
     .front_stamp_next(work_front_stamp),
+    .front_turns_next(work_front_turns),
     .aborting(slots_aborting),
     .head_done(slot_head_done),
     .head_tag(slot_head_tag),
@@ -466,6 +472,8 @@ module ftl_channel
     .inflight_valid(read_inflight),
     .inflight_stamp(inflight_stamp),
     .head_stamp(head_stamp),
+    .inflight_turns(popped_turns),
+    .head_turns(head_turns),
     .older(older)
   );
 
@@ -479,6 +487,8 @@ module ftl_channel
     .inflight_valid('0),
     .inflight_stamp('0),
     .head_stamp(work_front_stamp),
+    .inflight_turns('0),
+    .head_turns(work_front_turns),
     .older(older_work)
   );
 
