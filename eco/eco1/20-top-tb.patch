diff --git a/tb/ftl_quad_tb.sv b/tb/ftl_quad_tb.sv
index d96623d..b233a20 100644
--- a/tb/ftl_quad_tb.sv
+++ b/tb/ftl_quad_tb.sv
@@ -449,6 +449,7 @@ module ftl_quad_tb;
   typedef struct {
     longint lpn;
     longint unsigned cycle;
+    longint unsigned shown_cycle;
     logic [31:0] old_pa;
   } update_log_t;
   update_log_t update_log [$];
@@ -569,14 +570,13 @@ module ftl_quad_tb;
 
   // ---------------------------------------------------------------------------
   // Hit latency at the partitions' rd_ pins. A load is accepted on the edge
-  // that writes it into the pipeline's pin register: the edge that takes it
-  // at the port if req_ready is 1 after that edge, else the edge on which its
-  // skid entry leaves, after which req_ready is 1 again. A load that the
-  // cache model below calls a hit, and whose die has a queue credit, must be
-  // at its partition's rd_ pins by the edge HIT_PIN_CYCLES after that edge;
-  // the partition writes the die queue one edge later, within 7 cycles. The
-  // pin events come from the probe that make bench-hit-latency runs beside
-  // the bench, since sign-off's bench may not look inside the design.
+  // that takes it at the port, where req_valid and req_ready are both 1. A
+  // load that the cache model below calls a hit, and whose die has a queue
+  // credit, must be at its partition's rd_ pins by the edge HIT_PIN_CYCLES
+  // after that edge; the partition writes the die queue one edge later,
+  // within 7 cycles. The pin events come from the probe that make
+  // bench-hit-latency runs beside the bench, since sign-off's bench may not
+  // look inside the design.
   localparam int HIT_PIN_CYCLES = 6;
   localparam int CACHE_WAYS = 4;
 
@@ -595,10 +595,24 @@ module ftl_quad_tb;
   int die_others_in_flight [int];
   int hit_checks = 0;
   int hit_pin_cycles_max = 0;
-  bit request_waiting = 1'b0;
-  int request_waiting_tag;
-  realtime previous_edge_time = 0.0;
-  longint unsigned previous_edge_cycle = 0;
+
+  // A map update is accepted at the latest on the last edge before cmd_ready
+  // is 1 again, from the second edge after the one that takes it on. A load
+  // may get the old PA up to that edge or 8 cycles after the command.
+  localparam longint unsigned UPDATE_NOT_SHOWN = 64'hFFFF_FFFF_FFFF_FFFF;
+
+  function automatic bit update_old_allowed(update_log_t record, longint unsigned cycle);
+    return cycle <= record.cycle + 8 || cycle < record.shown_cycle;
+  endfunction
+
+  function automatic void command_port_edge(longint unsigned cycle);
+    for (int k = 0; k < update_log.size(); k++) begin
+      if (update_log[k].shown_cycle == UPDATE_NOT_SHOWN && cycle >= update_log[k].cycle + 2
+          && cmd_ready === 1'b1) begin
+        update_log[k].shown_cycle = cycle;
+      end
+    end
+  endfunction
 
   function automatic void touch_line(longint lpn);
     longint line;
@@ -627,7 +641,6 @@ module ftl_quad_tb;
     die_freed.delete();
     die_hits_in_flight.delete();
     die_others_in_flight.delete();
-    request_waiting = 1'b0;
   endfunction
 
   function automatic void on_request_accept(logic [45:0] addr, logic [15:0] tag, longint unsigned cycle);
@@ -650,7 +663,7 @@ module ftl_quad_tb;
     touch_line(lpn);
     add_candidate(entry, map_lookup(lpn));
     foreach (update_log[k]) begin
-      if (update_log[k].lpn == lpn && cycle <= update_log[k].cycle + 8) begin
+      if (update_log[k].lpn == lpn && update_old_allowed(update_log[k], cycle)) begin
         add_candidate(entry, update_log[k].old_pa);
       end
     end
@@ -789,6 +802,7 @@ module ftl_quad_tb;
       4'd3: begin
         record.lpn = lpn;
         record.cycle = cycle;
+        record.shown_cycle = UPDATE_NOT_SHOWN;
         record.old_pa = map_lookup(lpn);
         update_log.push_back(record);
         if (update_log.size() > 64) begin
@@ -992,8 +1006,8 @@ module ftl_quad_tb;
     end
   endfunction
 
-  // The accepting edge: the candidates are taken again as of that edge, and
-  // the load is sorted into a checked hit or not.
+  // The accepting edge: the candidates are taken as of that edge, and the
+  // load is sorted into a checked hit or not.
   function automatic void on_request_enter(int tag, longint unsigned cycle, realtime edge_time);
     load_t entry;
     longint lpn;
@@ -1006,7 +1020,7 @@ module ftl_quad_tb;
     entry.count = 0;
     add_candidate(entry, map_lookup(lpn));
     foreach (update_log[k]) begin
-      if (update_log[k].lpn == lpn && cycle <= update_log[k].cycle + 8) begin
+      if (update_log[k].lpn == lpn && update_old_allowed(update_log[k], cycle)) begin
         add_candidate(entry, update_log[k].old_pa);
       end
     end
@@ -1076,15 +1090,10 @@ module ftl_quad_tb;
   function automatic void request_port_edge(longint unsigned cycle);
     if (!core_rst_n) begin
       hit_model_reset();
-    end else if (request_waiting && req_ready === 1'b1) begin
-      on_request_enter(request_waiting_tag, previous_edge_cycle, previous_edge_time);
-      request_waiting = 1'b0;
     end
     while (read_port_events.size() > 0) begin
       on_read_port_event(read_port_events.pop_front());
     end
-    previous_edge_time = $realtime;
-    previous_edge_cycle = cycle;
   endfunction
 
   function automatic void check_hits_done();
@@ -1136,6 +1145,7 @@ module ftl_quad_tb;
     @(posedge core_clk);
     check_ready_rules();
     request_port_edge(core_cycle);
+    command_port_edge(core_cycle);
     request_fire = req_valid && req_ready === 1'b1;
     command_fire = cmd_valid && cmd_ready === 1'b1;
     data_fire = pd_valid && pd_ready === 1'b1;
@@ -1155,8 +1165,7 @@ module ftl_quad_tb;
     end
     if (request_fire && core_rst_n) begin
       on_request_accept(req_addr, req_tag, core_cycle);
-      request_waiting = 1'b1;
-      request_waiting_tag = int'(req_tag);
+      on_request_enter(int'(req_tag), core_cycle, $realtime);
       if (requests_taken == 0) begin
         first_request_cycle = core_cycle;
       end
@@ -3197,6 +3206,81 @@ module ftl_quad_tb;
     void'(load(warm_first));
     void'(load(warm_first + 40));
     drain(20000.0, "workload after idle");
+
+    lookups_under_updates();
+  endtask
+
+  // Hits offered every cycle while map updates of other sets stream in
+  // faster than the write-through unit drains them, with the DRAM model's
+  // own write latency. An update that waits for a write entry must not hold
+  // the hits back (specification, section Throughput, for the bound).
+  localparam real LOOKUPS_UNDER_UPDATES_MIN = 500.0;
+
+  task automatic lookups_under_updates();
+    longint hit_first;
+    longint update_first;
+    logic [31:0] pas [];
+    int requests_before;
+    int commands_before;
+    int commands_in_window;
+    longint unsigned window_first;
+    longint unsigned window_last;
+    real lookups;
+    real updates;
+
+    // two cached LPNs a die, and 64 LPNs of other sets for the updates
+    hit_first = fresh_lpns(1024);
+    update_first = hit_first + 512;
+    pas = new[64];
+    for (int k = 0; k < 64; k++) begin
+      pas[k] = fresh_pa((k % 32) / 8, k % 8);
+    end
+    warm(hit_first, 64, 15, pas);
+    wait_writes(4000.0, "warm before the update stream");
+
+    commands_before = commands_taken;
+    for (int k = 0; k < 200; k++) begin
+      map_update(update_first + (k % 64), fresh_pa(k % 4, (k / 4) % 8));
+    end
+    while (commands_taken < commands_before + 20) begin
+      @(posedge core_clk);
+    end
+
+    // 8 hits a die, well inside the queue credits
+    requests_before = requests_taken;
+    for (int round = 0; round < 8; round++) begin
+      for (int d = 0; d < 32; d++) begin
+        void'(load(hit_first + d + 32 * (round % 2)));
+      end
+    end
+    while (requests_taken == requests_before) begin
+      @(posedge core_clk);
+    end
+    window_first = last_request_cycle;
+    commands_in_window = commands_taken;
+    while (request_queue.size() > 0 && command_queue.size() > 0) begin
+      @(posedge core_clk);
+    end
+    window_last = core_cycle;
+    commands_in_window = commands_taken - commands_in_window;
+    lookups = 1000.0 * real'(requests_taken - requests_before - 1) / real'(window_last - window_first);
+    updates = 1000.0 * real'(commands_in_window) / real'(window_last - window_first);
+    $display("workload: %0d hits and %0d map updates taken in %0d cycles with updates streaming",
+             requests_taken - requests_before, commands_in_window, window_last - window_first);
+    $display("FIGURE lookups_under_updates_per_kcycle %0.1f", lookups);
+    $display("FIGURE updates_under_lookups_per_kcycle %0.1f", updates);
+    if (window_last - window_first < 200) begin
+      fail($sformatf("lookups under updates: window of %0d cycles, too short to measure", window_last - window_first));
+    end
+    if (lookups < LOOKUPS_UNDER_UPDATES_MIN) begin
+      fail($sformatf("lookups under updates: %0.1f per 1000 cycles, at least %0.1f expected",
+                     lookups, LOOKUPS_UNDER_UPDATES_MIN));
+    end
+    // the core reset ends the reads and updates still open, which the
+    // interface allows for accepted work
+    pulse_core_reset(CORE_RESET_NS);
+    cycles(4);
+    bring_up();
   endtask
 
   // map cache: registers, illegal commands, scan, update and fill races
@@ -3701,6 +3785,52 @@ module ftl_quad_tb;
 
     // 4 and 6, on channel 1
     waiter_behind_parked_hits(1, 3);
+
+    update_behind_held_erase();
+  endtask
+
+  // A map update taken behind an erase that waits in the command router for
+  // a slot of its die. Loads of the update's LPN taken more than 8 cycles
+  // after the update's command, and not before the port shows the update
+  // accepted (cmd_ready 1 again), must get the new PA (interface document,
+  // section Ordering).
+  task automatic update_behind_held_erase();
+    longint lpn;
+    logic [31:0] pas [];
+    logic [31:0] newer;
+    int commands_before;
+    longint unsigned taken;
+    longint unsigned start;
+
+    lpn = fresh_lpns(4);
+    pas = new[1];
+    pas[0] = fresh_pa(2, 1);
+    warm(lpn, 1, 4, pas);
+    newer = fresh_pa(2, 2);
+    commands_before = commands_taken;
+    for (int k = 0; k < DIE_SLOTS + 1; k++) begin
+      void'(erase_block(fresh_pa(0, 4)));
+    end
+    map_update(lpn, newer);
+    while (commands_taken < commands_before + DIE_SLOTS + 2) begin
+      @(posedge core_clk);
+    end
+    taken = last_command_cycle;
+    start = core_cycle;
+    while ((core_cycle < taken + 9 || update_log[$].shown_cycle == UPDATE_NOT_SHOWN)
+           && core_cycle < start + 5000) begin
+      @(posedge core_clk);
+    end
+    if (update_log[$].lpn != lpn || update_log[$].shown_cycle == UPDATE_NOT_SHOWN) begin
+      fail("update behind a held erase: the port never showed the update accepted");
+    end
+    $display("update behind a held erase: command taken at cycle %0d, shown accepted at cycle %0d",
+             taken, update_log[$].shown_cycle);
+    for (int k = 0; k < 4; k++) begin
+      void'(load(lpn));
+    end
+    wait_queues(2000.0);
+    drain(20000.0, "update behind a held erase");
   endtask
 
   // A lone erase on each die in turn, on every channel at once, each one
@@ -3728,6 +3858,7 @@ module ftl_quad_tb;
     logic [31:0] pas [];
     real quiet [$];
     real busy [$];
+    real beside [$];
     real quiet_min;
     real quiet_max;
     real busy_max;
@@ -3792,16 +3923,76 @@ module ftl_quad_tb;
 
     // A map update of the hit's bank, sent 0 to 7 cycles ahead of the hit, so
     // that at some offset its cache write meets the hit's read and the hit
-    // takes the one write bubble that the 7 cycles allow.
+    // takes the one write bubble that the 7 cycles allow. The time counts
+    // from the edge that takes the hit at the port.
     for (int offset = 0; offset < 8; offset++) begin
+      int baseline;
+      int tag;
+      realtime seen;
       map_update(fresh_lpns(4) + ((hits + offset) & 2), fresh_pa(2, offset));
       cycles(offset);
-      void'(load(hits + offset));
+      baseline = bus_event_count[0][EVENT_ARRAY_READ];
+      bus_events[0].delete();
+      tag = load(hits + offset);
       wait_queues(2000.0);
+      wait_bus_event(0, EVENT_ARRAY_READ, baseline, 2000.0, "hit latency beside an update");
+      seen = $realtime;
+      foreach (bus_events[0][j]) begin
+        if (bus_events[0][j].kind == EVENT_ARRAY_READ) begin
+          seen = bus_events[0][j].time_ns;
+          break;
+        end
+      end
+      if (loads.exists(tag)) begin
+        beside.push_back(seen - loads[tag].accept_time);
+      end
       drain(5000.0, "hit latency beside an update");
       cycles(20);
     end
 
+    // Two hits while every write entry is taken and a ninth map update waits
+    // for one, with the write responses held for 150 cycles: the update must
+    // not hold the hits back.
+    for (int k = 0; k < 2; k++) begin
+      int baseline;
+      int tag;
+      realtime seen;
+      longint lpns;
+      u_dram.hold_writes = 1'b1;
+      lpns = fresh_lpns(16);
+      for (int n = 0; n < 9; n++) begin
+        map_update(lpns + n, fresh_pa(2, n % 8));
+      end
+      cycles(60);
+      fork
+        begin
+          cycles(150);
+          u_dram.hold_writes = 1'b0;
+        end
+      join_none
+      baseline = bus_event_count[0][EVENT_ARRAY_READ];
+      bus_events[0].delete();
+      tag = load(hits + 8 + k);
+      wait_queues(2000.0);
+      wait_bus_event(0, EVENT_ARRAY_READ, baseline, 2000.0, "hit latency beside a waiting update");
+      seen = $realtime;
+      foreach (bus_events[0][j]) begin
+        if (bus_events[0][j].kind == EVENT_ARRAY_READ) begin
+          seen = bus_events[0][j].time_ns;
+          break;
+        end
+      end
+      if (loads.exists(tag)) begin
+        beside.push_back(seen - loads[tag].accept_time);
+      end
+      while (u_dram.hold_writes) begin
+        @(posedge core_clk);
+      end
+      drain(5000.0, "hit latency beside a waiting update");
+      wait_writes(4000.0, "hit latency beside a waiting update");
+      cycles(20);
+    end
+
     // every hit was held to the rd_ pin bound
     if (read_port_probes != 0 && hit_checks - checks_before < 32) begin
       fail($sformatf("latency: %0d of the 32 hits were checked at the rd_ pins", hit_checks - checks_before));
@@ -3818,7 +4009,18 @@ module ftl_quad_tb;
     foreach (busy[k]) begin
       busy_max = (busy[k] > busy_max) ? busy[k] : busy_max;
       if (busy[k] > bound) begin
-        fail($sformatf("hit %0d with fills and updates took %0.3f ns to the bus, bound %0.3f ns", k, busy[k], bound));
+        fail($sformatf("hit %0d with fills and updates took %0.3f ns to the bus from the edge that took it, bound %0.3f ns",
+                       k, busy[k], bound));
+      end
+    end
+    if (beside.size() != 10) begin
+      fail($sformatf("latency: %0d of the 10 hits beside an update were timed", beside.size()));
+    end
+    foreach (beside[k]) begin
+      busy_max = (beside[k] > busy_max) ? beside[k] : busy_max;
+      if (beside[k] > bound) begin
+        fail($sformatf("hit %0d beside an update took %0.3f ns to the bus from the edge that took it, bound %0.3f ns",
+                       k, beside[k], bound));
       end
     end
     $display("FIGURE hit_to_bus_quiet_min_ns %0.3f", quiet_min);
