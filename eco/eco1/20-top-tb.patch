diff --git a/tb/ftl_quad_tb.sv b/tb/ftl_quad_tb.sv
index d96623d..04fef94 100644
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
@@ -1101,10 +1110,10 @@ module ftl_quad_tb;
     $display("FIGURE hit_to_rd_pins_max_cycles %0d", hit_pin_cycles_max);
   endfunction
 
-  localparam int READY_RESET_EDGES = 5;
+  localparam int READY_RESET_EDGES = 1;
 
   // the valids stay up for this many edges after core_rst_n falls
-  int reset_valid_edges = READY_RESET_EDGES + 1;
+  int reset_valid_edges = 6;
   bit reset_flushed = 1'b1;
   int reset_edge_transfers = 0;
   int reset_edge_offers = 0;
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
@@ -3701,6 +3785,81 @@ module ftl_quad_tb;
 
     // 4 and 6, on channel 1
     waiter_behind_parked_hits(1, 3);
+
+    update_behind_held_erase();
+
+    erases_beside_slot_returns(1);
+  endtask
+
+  // Erases to the eight dies of one channel, first paced at uneven gaps so
+  // that the command router sends an erase of one die in the same cycles as
+  // slots of other dies of that channel come back, then eight a die at once
+  // so that every die's slots fill. Each die's count must take its own sends
+  // and returns only: a die sent more erases than its four slots overwrites
+  // one, and a die left without a count holds its erases, which the
+  // completions show (specification, section Command router).
+  task automatic erases_beside_slot_returns(int channel);
+    int saved_erase;
+    saved_erase = t_erase;
+    t_erase = 1;
+    set_model_times();
+    apb_write(REG_T_ERASE, 32'(t_erase));
+    cycles(10);
+    for (int k = 0; k < 48; k++) begin
+      void'(erase_block(fresh_pa(channel, k % 8)));
+      cycles(17 + (k * 7) % 11);
+    end
+    for (int k = 0; k < 48; k++) begin
+      void'(erase_block(fresh_pa(channel, k % 8)));
+    end
+    drain(20000.0, "erases beside slot returns");
+    t_erase = saved_erase;
+    set_model_times();
+    apb_write(REG_T_ERASE, 32'(t_erase));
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
@@ -3728,6 +3887,7 @@ module ftl_quad_tb;
     logic [31:0] pas [];
     real quiet [$];
     real busy [$];
+    real beside [$];
     real quiet_min;
     real quiet_max;
     real busy_max;
@@ -3792,16 +3952,76 @@ module ftl_quad_tb;
 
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
@@ -3818,7 +4038,18 @@ module ftl_quad_tb;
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
@@ -4689,6 +4920,66 @@ module ftl_quad_tb;
                      request_stall_longest));
     end
     $display("FIGURE park_longest_stall_cycles %0d", request_stall_longest);
+    replays_at_last_die();
+    join_at_ninth_mshr();
+  endtask
+
+  // Nine misses of nine map lines at once take the MSHRs 0 to 8, and one more
+  // load of the ninth line joins the ninth MSHR as its second waiter. That
+  // waiter's replay must leave with its own tag. The round is played again
+  // with new lines, at most three times, until the joining tag has bit 1
+  // set, so that a tag bit held at 0 shows as an unknown tag at the decoder
+  // port (specification, section Misses).
+  task automatic join_at_ninth_mshr();
+    longint lines;
+    int tag;
+    for (int round = 0; round < 3; round++) begin
+      lines = fresh_lpns(32);
+      for (int k = 0; k < 9; k++) begin
+        void'(load(lines + 2 * k));
+      end
+      tag = load(lines + 16);
+      drain(5000.0, "a join at the ninth MSHR");
+      if (tag[1]) begin
+        break;
+      end
+    end
+  endtask
+
+  // Misses of the last die (channel 3, die 7), each with waiters, taken
+  // behind hits that fill that die's read queue: the replays of the filled
+  // MSHRs must wait for the die's credits. A replay let through without one
+  // sends the die more reads than its queue holds, and a read is lost or
+  // answered out of its place (specification, section Read credits).
+  task automatic replays_at_last_die();
+    longint hits;
+    longint misses [3];
+    logic [31:0] pas [];
+    int saved_read;
+    saved_read = t_read;
+    t_read = 1;
+    set_model_times();
+    apb_write(REG_T_READ, 32'(t_read));
+    hits = fresh_lpns(8);
+    pas = new[2];
+    pas[0] = fresh_pa(3, 7);
+    pas[1] = fresh_pa(3, 7);
+    warm(hits, 2, 8, pas);
+    foreach (misses[k]) begin
+      misses[k] = find_lpn(3, 7);
+    end
+    foreach (misses[k]) begin
+      for (int w = 0; w < 3; w++) begin
+        void'(load(misses[k]));
+      end
+    end
+    for (int k = 0; k < 26; k++) begin
+      void'(load(hits + k % 2));
+    end
+    drain(10000.0, "replays at the last die");
+    t_read = saved_read;
+    set_model_times();
+    apb_write(REG_T_READ, 32'(t_read));
   endtask
 
   // traffic used around resets
@@ -4864,12 +5155,71 @@ module ftl_quad_tb;
       fail("no transfer was offered in the edges after a core reset fell");
     end
 
+    handshake_in_reset_first_cycle();
+
     core_reset_across_access();
 
     // a die suspended through a core reset
     suspend_through_reset(3, 1'b1);
   endtask
 
+  // ---------------------------------------------------------------------------
+  // Handshakes in the first cycles of a core reset, from idle with every
+  // ready at 1. A load offered before the fall may be taken on the first edge
+  // after it, and the reset discards it. A load, a map update and program
+  // data offered after that edge must find every ready at 0 (interface
+  // document, section Resets).
+  task automatic handshake_in_reset_first_cycle();
+    longint lpn;
+    bit first_taken;
+    int late;
+    realtime start;
+
+    lpn = fresh_lpns(4);
+    wait_queues(2000.0);
+    start = $realtime;
+    while (!(req_ready === 1'b1 && cmd_ready === 1'b1 && pd_ready === 1'b1) && $realtime - start < 2000.0) begin
+      @(posedge core_clk);
+    end
+    if (!(req_ready === 1'b1 && cmd_ready === 1'b1 && pd_ready === 1'b1)) begin
+      fail("reset first cycle: the readies never stood at 1 together before the reset");
+    end
+    $display("[%0t] core reset from idle, handshakes offered in its first cycles", $realtime);
+    for (int n = 0; n < 4; n++) begin
+      open_cut_window(n, CORE_RESET_NS);
+    end
+    core_reset_begin();
+    start = $realtime;
+    void'(load(lpn));
+    #(core_period * 0.45);
+    first_taken = req_valid && req_ready === 1'b1;
+    late = 0;
+    for (int edge_count = 1; edge_count <= 6; edge_count++) begin
+      @(posedge core_clk);
+      if (edge_count == 1) begin
+        void'(load(lpn + 1));
+        map_update(lpn + 2, fresh_pa(1, 2));
+        void'(program_page(fresh_pa(1, 3), 1'b1));
+      end
+      #(core_period * 0.75);
+      if (req_ready === 1'b1 || cmd_ready === 1'b1 || pd_ready === 1'b1) begin
+        late++;
+        fail($sformatf("reset first cycle: a ready is 1 after edge %0d of the core reset (req %b cmd %b pd %b, valids %b%b%b)",
+                       edge_count, req_ready, cmd_ready, pd_ready, req_valid, cmd_valid, pd_valid));
+      end
+    end
+    $display("reset first cycle: load before the fall %s on the first edge, no ready at 1 after it in %0d edges",
+             first_taken ? "taken" : "not taken", 6 - late);
+    while ($realtime - start < CORE_RESET_NS) begin
+      #(1.0);
+    end
+    core_rst_n = 1'b1;
+    bring_up();
+    void'(load(lpn));
+    void'(load(lpn + 2));
+    drain(10000.0, "after the reset from idle");
+  endtask
+
   // ---------------------------------------------------------------------------
   // core reset in each core cycle of a bridge access
   // Eight resets back to back, each falling one core cycle later into an
