diff --git a/tb/eco1_arbiter_steps.svh b/tb/eco1_arbiter_steps.svh
new file mode 100644
index 0000000..8a7d6f5
--- /dev/null
+++ b/tb/eco1_arbiter_steps.svh
@@ -0,0 +1,526 @@
+// Arbiter steps of functional ECO 1: requests that wait while the arrival
+// stamps of their channel wrap (design review, A3). Included into the body of
+// ftl_quad_tb, whose helpers they use.
+
+  // one read of these steps, in push order
+  typedef struct {
+    int die;
+    longint index;
+    int row;
+    int tag;
+  } held_read_t;
+
+  // a load not yet answered, also while it waits at the request port
+  function automatic bit load_open(int tag);
+    if (loads.exists(tag)) begin
+      return 1'b1;
+    end
+    foreach (request_queue[k]) begin
+      if (int'(request_queue[k].tag) == tag) begin
+        return 1'b1;
+      end
+    end
+    return 1'b0;
+  endfunction
+
+  // Younger sequences of other dies on a channel's bus after a held request
+  // was ready and before its own sequence. The sequences in
+  // [first, own) are checked; the first GRANTS_AHEAD after the request was
+  // ready are left out, since they may have been granted before.
+  function automatic int first_checked_event(int channel, realtime ready);
+    int first;
+    first = bus_events[channel].size();
+    foreach (bus_events[channel][j]) begin
+      if (bus_events[channel][j].time_ns >= ready) begin
+        first = j;
+        break;
+      end
+    end
+    return first + GRANTS_AHEAD;
+  endfunction
+
+  // Held reads. Die 2 of channel 0 runs a long erase and then a long
+  // program with SUSPEND_MAX = 0, so its reads wait behind both, while the
+  // seven other dies take at least 1,100 reads. Die 2 gets two reads at the
+  // start, since it takes one between its erase and its program, and then one
+  // after every 100 reads of the others, so its held reads lie up to 1,100
+  // arrivals behind the newest and the read stamps (1024 a turn) wrap under
+  // them.
+  // Before the program ends the other dies drain, and a transmit reset of the
+  // channel holds every grant but the polls while one more read of each other
+  // die arrives (die 6 first and die 3 last). Die 2 is polled busy until its
+  // program is done, so once the polls end every die is idle with its head
+  // settled, and the array reads up to the first data-out go out exactly in
+  // age order, the held read of die 2 first. After that the others read on,
+  // and while die 2 is idle with a held read at its head, no read or data-out
+  // of a younger read of another die may reach the bus ahead of it.
+  task automatic held_reads_in_age_order();
+    localparam int CHANNEL = 0;
+    localparam int HELD = 2;
+    localparam int HELD_READS = 11;
+    localparam int OTHER_READS = 1100;
+    localparam int OTHER_EXTRA = 600;
+    localparam int OUTSTANDING = 3;
+    int others [7] = '{0, 1, 3, 4, 5, 6, 7};
+    int last_readers [7] = '{6, 0, 1, 4, 5, 7, 3};
+    longint held_lpns;
+    longint other_lpns;
+    logic [31:0] held_pas [];
+    logic [31:0] other_pas [];
+    logic [31:0] pas [];
+    held_read_t pushed [$];
+    held_read_t per_die [8][$];
+    int open_tags [8][$];
+    longint pushes;
+    int other_pushes;
+    int held_pushes;
+    int erases;
+    int other_reads_held;
+    int held_seen;
+    int misses;
+    realtime free_at;
+    realtime start;
+    int phase;
+    realtime program_end;
+    realtime reset_at;
+    longint read_ages [int];
+    int burst_first;
+    int burst_reads;
+    int burst_misses;
+    longint held_waited;
+    longint held_head;
+    longint burst_index;
+
+    held_lpns = fresh_lpns(HELD_READS);
+    other_lpns = fresh_lpns(3 * 7);
+    held_pas = new[HELD_READS];
+    other_pas = new[3 * 7];
+    pas = new[HELD_READS + 3 * 7];
+    for (int k = 0; k < HELD_READS; k++) begin
+      held_pas[k] = fresh_pa(CHANNEL, HELD);
+      pas[k] = held_pas[k];
+    end
+    for (int k = 0; k < 3 * 7; k++) begin
+      other_pas[k] = fresh_pa(CHANNEL, others[k % 7]);
+      pas[HELD_READS + k] = other_pas[k];
+    end
+    warm(held_lpns, HELD_READS, 1, held_pas);
+    warm(other_lpns, 3 * 7, 1, other_pas);
+    drain(10000.0, "before the held reads");
+
+    set_xfer(4);
+    t_read = 1;
+    t_erase = 560;
+    t_prog = 330;
+    suspend_max = 0;
+    prog_every = 2;
+    set_model_times();
+    apb_write(REG_T_READ, 32'(t_read));
+    apb_write(REG_T_ERASE, 32'(t_erase));
+    apb_write(REG_T_PROG, 32'(t_prog));
+    apb_write(REG_SUSPEND_MAX, 32'(suspend_max));
+    apb_write(REG_PROG_EVERY, 32'(prog_every));
+    cycles(10);
+
+    erases = bus_event_count[CHANNEL][EVENT_ERASE];
+    void'(erase_block(fresh_pa(CHANNEL, HELD)));
+    void'(program_page(fresh_pa(CHANNEL, HELD), 1'b0));
+    wait_bus_event(CHANNEL, EVENT_ERASE, erases, 5000.0, "long erase of the held die");
+    bus_events[CHANNEL].delete();
+    monitor_record = 1'b1;
+
+    // reads, at most OUTSTANDING a die for the others: the hold, the others
+    // drained, the reset with one more read of each, and the rest
+    pushes = 0;
+    other_pushes = 0;
+    held_pushes = 0;
+    phase = 0;
+    program_end = NEVER;
+    reset_at = NEVER;
+    start = $realtime;
+    while (phase < 3 && other_pushes < OTHER_READS + OTHER_EXTRA && $realtime - start < 120000.0) begin
+      bit others_open;
+      bit held_open;
+      others_open = 1'b0;
+      for (int k = 0; k < 7; k++) begin
+        int die;
+        die = others[k];
+        for (int j = open_tags[die].size() - 1; j >= 0; j--) begin
+          if (!load_open(open_tags[die][j])) begin
+            open_tags[die].delete(j);
+          end
+        end
+        others_open = others_open || open_tags[die].size() != 0;
+        if (phase != 1 && open_tags[die].size() < OUTSTANDING) begin
+          int pick;
+          held_read_t entry;
+          if (held_pushes < HELD_READS && (held_pushes < 2 || other_pushes >= 100 * (held_pushes - 1))) begin
+            entry.die = HELD;
+            entry.index = pushes++;
+            entry.row = int'(held_pas[held_pushes][26:0]);
+            entry.tag = load(held_lpns + held_pushes);
+            pushed.push_back(entry);
+            open_tags[HELD].push_back(entry.tag);
+            held_pushes++;
+          end
+          pick = (other_pushes / 7) % 3;
+          entry.die = die;
+          entry.index = pushes++;
+          entry.row = int'(other_pas[7 * pick + k][26:0]);
+          entry.tag = load(other_lpns + 7 * pick + k);
+          pushed.push_back(entry);
+          open_tags[die].push_back(entry.tag);
+          other_pushes++;
+        end
+      end
+      held_open = 1'b0;
+      foreach (open_tags[HELD][j]) begin
+        if (load_open(open_tags[HELD][j])) begin
+          held_open = 1'b1;
+        end
+      end
+
+      if (phase == 0 && other_pushes >= OTHER_READS && held_pushes == HELD_READS) begin
+        phase = 1;
+      end else if (phase == 1 && !others_open) begin
+        // one read of each other die meets the polls of a transmit reset
+        foreach (bus_events[CHANNEL][j]) begin
+          if (bus_events[CHANNEL][j].kind == EVENT_PROGRAM && bus_events[CHANNEL][j].die == HELD) begin
+            program_end = bus_events[CHANNEL][j].time_ns + t_prog * 64 * core_period;
+          end
+        end
+        if (program_end < $realtime + 500 * core_period) begin
+          fail($sformatf("held reads: the program of die %0d ends less than 500 cycles after the other dies have taken %0d reads",
+                         HELD, other_pushes));
+        end
+        reset_at = $realtime;
+        fork
+          pulse_tx_reset(CHANNEL, CHANNEL_RESET_NS);
+        join_none
+        #(CHANNEL_RESET_NS + 2.0);
+        foreach (last_readers[n]) begin
+          held_read_t entry;
+          int k;
+          k = 0;
+          while (others[k] != last_readers[n]) begin
+            k++;
+          end
+          entry.die = last_readers[n];
+          entry.index = pushes++;
+          entry.row = int'(other_pas[k][26:0]);
+          entry.tag = load(other_lpns + k);
+          pushed.push_back(entry);
+          open_tags[entry.die].push_back(entry.tag);
+          other_pushes++;
+        end
+        burst_index = pushes - 1;
+        phase = 2;
+      end else if (phase == 2 && !held_open) begin
+        phase = 3;
+      end
+      cycles(6);
+    end
+    drain(20000.0, "held reads");
+    monitor_record = 1'b0;
+
+    // array reads leave each die in push order
+    foreach (pushed[k]) begin
+      per_die[pushed[k].die].push_back(pushed[k]);
+    end
+    other_reads_held = 0;
+    held_seen = 0;
+    misses = 0;
+    free_at = 0.0;
+    begin
+      longint inflight [8];
+      int popped [8];
+      bit held_programmed;
+      bit released;
+      for (int d = 0; d < 8; d++) begin
+        inflight[d] = -1;
+        popped[d] = 0;
+      end
+      held_programmed = 1'b0;
+      released = 1'b0;
+      foreach (bus_events[CHANNEL][j]) begin
+        bus_event_t bus;
+        bus = bus_events[CHANNEL][j];
+
+        // the held die is free once its last sequence ends
+        if (bus.die == HELD) begin
+          case (bus.kind)
+            EVENT_STATUS: free_at = bus.time_ns;
+            EVENT_DATA_OUT: free_at = bus.time_ns + (4 * xfer_words + 4) * 1.25;
+            EVENT_PROGRAM: held_programmed = 1'b1;
+            default: begin
+            end
+          endcase
+        end
+        if (bus.kind == EVENT_DATA_OUT) begin
+          read_ages[j] = inflight[bus.die];
+        end
+        if (bus.kind != EVENT_ARRAY_READ) begin
+          continue;
+        end
+        if (popped[bus.die] >= per_die[bus.die].size()) begin
+          fail($sformatf("held reads: array read of die %0d row %h with no read left to serve", bus.die, bus.row));
+          continue;
+        end
+        if (per_die[bus.die][popped[bus.die]].row != bus.row) begin
+          fail($sformatf("held reads: array read of die %0d row %h, expected row %h", bus.die, bus.row,
+                         per_die[bus.die][popped[bus.die]].row));
+        end
+        inflight[bus.die] = per_die[bus.die][popped[bus.die]].index;
+        read_ages[j] = inflight[bus.die];
+        popped[bus.die]++;
+        if (bus.die != HELD) begin
+          if (!released) begin
+            other_reads_held++;
+          end
+          continue;
+        end
+        released = released || held_programmed;
+
+        // the held read against younger reads of the others since it was ready
+        begin
+          longint held_index;
+          int first;
+          held_index = inflight[HELD];
+          first = first_checked_event(CHANNEL, free_at + 100 * core_period);
+          for (int i = first; i < j; i++) begin
+            bus_event_t other;
+            other = bus_events[CHANNEL][i];
+            if (other.die == HELD || !(other.kind inside {EVENT_ARRAY_READ, EVENT_DATA_OUT})) begin
+              continue;
+            end
+            // a data-out serves the die's read in flight, found by the rows before it
+            begin
+              longint other_index;
+              int count;
+              count = 0;
+              for (int m = 0; m <= i; m++) begin
+                if (bus_events[CHANNEL][m].die == other.die && bus_events[CHANNEL][m].kind == EVENT_ARRAY_READ) begin
+                  count++;
+                end
+              end
+              if (other.kind == EVENT_ARRAY_READ) begin
+                other_index = per_die[other.die][count - 1].index;
+              end else begin
+                other_index = (count > 0) ? per_die[other.die][count - 1].index : -1;
+              end
+              if (other_index > held_index) begin
+                misses++;
+                if (misses <= 4) begin
+                  fail($sformatf("channel %0d: %s of die %0d (arrival %0d) at %0.1f ns ahead of the older held read of die %0d (arrival %0d), ready since %0.1f ns",
+                                 CHANNEL, (other.kind == EVENT_ARRAY_READ) ? "array read" : "data-out", other.die,
+                                 other_index, other.time_ns, HELD, held_index, free_at));
+                end
+              end
+            end
+          end
+        end
+        held_seen++;
+      end
+    end
+
+    // After the polls every die is idle with its head settled, so the array
+    // reads up to the first data-out are granted exactly oldest first.
+    burst_first = -1;
+    burst_reads = 0;
+    burst_misses = 0;
+    held_waited = 0;
+    foreach (bus_events[CHANNEL][j]) begin
+      if (bus_events[CHANNEL][j].time_ns > reset_at && bus_events[CHANNEL][j].kind == EVENT_ARRAY_READ) begin
+        burst_first = j;
+        break;
+      end
+    end
+    held_head = -1;
+    foreach (bus_events[CHANNEL][j]) begin
+      if (bus_events[CHANNEL][j].time_ns > reset_at && bus_events[CHANNEL][j].kind == EVENT_ARRAY_READ) begin
+        if (burst_first < 0) begin
+          burst_first = j;
+        end
+        if (bus_events[CHANNEL][j].die == HELD && read_ages.exists(j)) begin
+          held_head = read_ages[j];
+          break;
+        end
+      end
+    end
+    if (burst_first < 0 || held_head < 0 || !read_ages.exists(burst_first)) begin
+      fail("held reads: no array read of the held die after the transmit reset");
+    end else begin
+      longint youngest;
+      int youngest_die;
+      youngest = -1;
+      youngest_die = -1;
+      for (int j = burst_first; j < bus_events[CHANNEL].size() && bus_events[CHANNEL][j].kind != EVENT_DATA_OUT; j++) begin
+        if (bus_events[CHANNEL][j].kind != EVENT_ARRAY_READ || !read_ages.exists(j)) begin
+          continue;
+        end
+        if (read_ages[j] < youngest) begin
+          burst_misses++;
+          if (burst_misses <= 4) begin
+            fail($sformatf("channel %0d: after the polls the array read of die %0d (arrival %0d) went ahead of the older one of die %0d (arrival %0d)",
+                           CHANNEL, youngest_die, youngest, bus_events[CHANNEL][j].die, read_ages[j]));
+          end
+        end
+        if (read_ages[j] > youngest) begin
+          youngest = read_ages[j];
+          youngest_die = bus_events[CHANNEL][j].die;
+        end
+        burst_reads++;
+      end
+      if (bus_events[CHANNEL][burst_first].die != HELD) begin
+        fail($sformatf("channel %0d: the first array read after the polls is of die %0d (arrival %0d), ahead of the held read of die %0d (arrival %0d)",
+                       CHANNEL, bus_events[CHANNEL][burst_first].die, read_ages[burst_first], HELD, held_head));
+      end
+      held_waited = burst_index - held_head;
+    end
+    $display("held reads: %0d reads of the other dies while die %0d was held, %0d of %0d held reads granted, %0d younger reads granted ahead of them",
+             other_reads_held, HELD, held_seen, HELD_READS, misses);
+    $display("held reads: after the transmit reset %0d array reads up to the first data-out, %0d of them out of age order; the held read had waited for %0d later reads",
+             burst_reads, burst_misses, held_waited);
+    if (held_waited < 1024) begin
+      fail($sformatf("held reads: the held read of die %0d waited for only %0d later reads, a whole turn of 1024 wanted", HELD,
+                     held_waited));
+    end
+    if (other_reads_held < OTHER_READS) begin
+      fail($sformatf("held reads: only %0d reads of the other dies during the hold, %0d wanted", other_reads_held,
+                     OTHER_READS));
+    end
+    if (held_seen != HELD_READS) begin
+      fail($sformatf("held reads: %0d of %0d held reads reached the bus", held_seen, HELD_READS));
+    end
+    bus_events[CHANNEL].delete();
+
+    t_erase = 3;
+    t_prog = 2;
+    suspend_max = 2;
+    prog_every = 8;
+    set_model_times();
+    apb_write(REG_T_ERASE, 32'(t_erase));
+    apb_write(REG_T_PROG, 32'(t_prog));
+    apb_write(REG_SUSPEND_MAX, 32'(suspend_max));
+    apb_write(REG_PROG_EVERY, 32'(prog_every));
+    cycles(10);
+  endtask
+
+  // Held program. On channel 1 a program of die 5 arrives first, and its
+  // data is held back, so it cannot be granted while 408 erases of six other
+  // dies arrive after it and complete (the command stamps turn every 256). A
+  // transmit reset of the channel then holds every grant but the polls, and
+  // meanwhile 12 more erases of dies 3, 4 and 6 arrive and the program's data
+  // begins, so that once the polls are done the program and those erases are
+  // ready together. The program is the oldest program work of the channel and
+  // must be the first program or erase on the bus after the polls, and no
+  // younger erase or status read may reach the bus ahead of it once it is
+  // ready.
+  task automatic held_program_in_age_order();
+    localparam int CHANNEL = 1;
+    localparam int HELD = 5;
+    localparam int LATER = 420;
+    int erasers [6] = '{0, 1, 2, 3, 4, 6};
+    int last_erasers [3] = '{3, 4, 6};
+    int tag;
+    int program_at;
+    int first_work;
+    int last_poll;
+    int misses;
+    int first;
+    realtime ready;
+    realtime start;
+    logic [31:0] pa;
+
+    t_erase = 1;
+    set_model_times();
+    apb_write(REG_T_ERASE, 32'(t_erase));
+    cycles(10);
+
+    // the program's command goes first, its data only after the erases
+    tag = new_tag();
+    program_data[tag] = {};
+    for (int i = 0; i < xfer_words; i++) begin
+      program_data[tag].push_back(prog_word(tag, i));
+    end
+    pa = fresh_pa(CHANNEL, HELD);
+    command_queue.push_back(command_word(4'd1, tag, pa, 0));
+    wait_queues(2000.0);
+    for (int k = 0; k < LATER - 12; k++) begin
+      void'(erase_block(fresh_pa(CHANNEL, erasers[k % 6])));
+    end
+    wait_queues(60000.0);
+    start = $realtime;
+    while (operations.size() > 1 && $realtime - start < 20000.0) begin
+      cycles(20);
+    end
+    if (operations.size() != 1) begin
+      fail($sformatf("held program: %0d operations open before the reset, expected the program alone", operations.size()));
+    end
+
+    // the last erases and the data meet the polls after a transmit reset
+    bus_events[CHANNEL].delete();
+    monitor_record = 1'b1;
+    fork
+      pulse_tx_reset(CHANNEL, CHANNEL_RESET_NS);
+    join_none
+    #(CHANNEL_RESET_NS + 2.0);
+    for (int k = 0; k < 12; k++) begin
+      void'(erase_block(fresh_pa(CHANNEL, last_erasers[k % 3])));
+    end
+    push_program_data(tag);
+    while (!(pd_valid && pd_ready)) begin
+      @(posedge core_clk);
+    end
+    ready = $realtime + 60 * core_period;
+    drain(30000.0, "held program and the erases after it");
+    monitor_record = 1'b0;
+
+    program_at = -1;
+    first_work = -1;
+    last_poll = -1;
+    foreach (bus_events[CHANNEL][j]) begin
+      if (bus_events[CHANNEL][j].kind inside {EVENT_PROGRAM, EVENT_ERASE} && first_work < 0) begin
+        first_work = j;
+      end
+      if (bus_events[CHANNEL][j].kind == EVENT_STATUS && first_work < 0) begin
+        last_poll = j;
+      end
+      if (bus_events[CHANNEL][j].kind == EVENT_PROGRAM && bus_events[CHANNEL][j].die == HELD && program_at < 0) begin
+        program_at = j;
+      end
+    end
+    misses = 0;
+    if (program_at < 0) begin
+      fail("held program: the program of die 5 never reached the bus");
+    end else if (last_poll >= 0 && bus_events[CHANNEL][last_poll].time_ns > ready) begin
+      // ready before the polls were done, so the first grant after them is due
+      if (first_work != program_at) begin
+        misses++;
+        fail($sformatf("channel %0d: erase of die %0d at %0.1f ns was the first program work after the polls, ahead of the older program of die %0d, ready since %0.1f ns",
+                       CHANNEL, bus_events[CHANNEL][first_work].die, bus_events[CHANNEL][first_work].time_ns, HELD,
+                       ready));
+      end
+    end else begin
+      first = first_checked_event(CHANNEL, ready);
+      for (int j = first; j < program_at; j++) begin
+        if (bus_events[CHANNEL][j].die != HELD
+            && bus_events[CHANNEL][j].kind inside {EVENT_ERASE, EVENT_STATUS, EVENT_PROGRAM}) begin
+          misses++;
+          if (misses <= 4) begin
+            fail($sformatf("channel %0d: %s of die %0d at %0.1f ns ahead of the older program of die %0d, ready since %0.1f ns",
+                           CHANNEL, (bus_events[CHANNEL][j].kind == EVENT_ERASE) ? "erase" : "status read",
+                           bus_events[CHANNEL][j].die, bus_events[CHANNEL][j].time_ns, HELD, ready));
+          end
+        end
+      end
+    end
+    $display("held program: %0d later commands, ready %0.1f ns before the last poll, %0d younger operations ahead of it",
+             LATER, (last_poll >= 0) ? bus_events[CHANNEL][last_poll].time_ns - ready : 0.0, misses);
+    bus_events[CHANNEL].delete();
+
+    t_erase = 3;
+    set_model_times();
+    apb_write(REG_T_ERASE, 32'(t_erase));
+    cycles(10);
+  endtask
diff --git a/tb/ftl_quad_tb.sv b/tb/ftl_quad_tb.sv
index 9bf81dc..ddcb6e9 100644
--- a/tb/ftl_quad_tb.sv
+++ b/tb/ftl_quad_tb.sv
@@ -5537,7 +5537,7 @@ module ftl_quad_tb;
       "mapcache": return 45000.0;
       "latency": return 30000.0;
       "flash": return 130000.0;
-      "stall_idle": return 40000.0;
+      "stall_idle": return 170000.0;
       "park": return 30000.0;
       "cache_order": return 25000.0;
       "reset_apb": return 15000.0;
@@ -5702,6 +5702,8 @@ module ftl_quad_tb;
       test_name = run_name();
       run_start();
       test_stall_idle();
+      held_reads_in_age_order();
+      held_program_in_age_order();
       run_end();
     end
   end
@@ -5762,4 +5764,5 @@ module ftl_quad_tb;
     end
   end
 
+`include "eco1_arbiter_steps.svh"
 endmodule
