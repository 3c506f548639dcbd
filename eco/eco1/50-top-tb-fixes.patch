diff --git a/tb/eco1_order_steps.svh b/tb/eco1_order_steps.svh
new file mode 100644
index 0000000..ac07764
--- /dev/null
+++ b/tb/eco1_order_steps.svh
@@ -0,0 +1,410 @@
+// Ordering steps of functional ECO 1, included into the body of ftl_quad_tb and
+// run by test_order at the end of the run cache_order
+
+  localparam int ORDER_PARK = 8;
+  localparam int ORDER_MSHRS = 16;
+
+  // acceptance and codewords of the loads these steps follow, from the pins
+  bit order_watch [int];
+  longint unsigned order_accepted_at [int];
+  logic [63:0] order_first_word [int];
+  longint unsigned order_delivered_at [int];
+  int order_codewords = 0;
+  bit order_steady = 1'b0;
+
+  always @(posedge core_clk) begin
+    if (core_rst_n === 1'b1) begin
+      if (req_valid && req_ready === 1'b1 && order_watch.exists(int'(req_tag))) begin
+        order_accepted_at[int'(req_tag)] = core_cycle;
+      end
+      if (dec_valid === 1'b1 && dec_ready === 1'b1) begin
+        if (dec_last === 1'b1) begin
+          order_codewords++;
+        end
+        if (order_watch.exists(int'(dec_tag))) begin
+          if (!order_first_word.exists(int'(dec_tag))) begin
+            order_first_word[int'(dec_tag)] = dec_data;
+          end
+          if (dec_last === 1'b1) begin
+            order_delivered_at[int'(dec_tag)] = core_cycle;
+          end
+        end
+      end
+    end
+  end
+
+  function automatic int watched_load(longint lpn);
+    int tag;
+    tag = load(lpn);
+    order_watch[tag] = 1'b1;
+    return tag;
+  endfunction
+
+  task automatic wait_accepted(int tag, int limit_cycles, string what);
+    longint unsigned start;
+    start = core_cycle;
+    while (!order_accepted_at.exists(tag) && core_cycle < start + limit_cycles) begin
+      @(negedge core_clk);
+    end
+    if (!order_accepted_at.exists(tag)) begin
+      fail($sformatf("%s: load of tag %0d not accepted within %0d cycles", what, tag, limit_cycles));
+    end
+  endtask
+
+  // an erase of the die seen on the bus, and a status read of the die after it
+  function automatic bit erase_polled(int channel, int die);
+    bit erased;
+    erased = 1'b0;
+    foreach (bus_events[channel][k]) begin
+      if (bus_events[channel][k].die == die) begin
+        if (bus_events[channel][k].kind == EVENT_ERASE) begin
+          erased = 1'b1;
+        end else if (erased && bus_events[channel][k].kind == EVENT_STATUS) begin
+          return 1'b1;
+        end
+      end
+    end
+    return 1'b0;
+  endfunction
+
+  // Loads of a few cached LPNs of one die, kept at the port while
+  // order_steady is 1, so that the die's queue stays full and one of them is
+  // always parked.
+  task automatic steady_loads(longint first, int count);
+    int index;
+    index = 0;
+    while (order_steady) begin
+      if (request_queue.size() < 2) begin
+        void'(load(first + index % count));
+        index++;
+      end
+      @(posedge core_clk);
+    end
+  endtask
+
+  task automatic start_steady_loads(longint first, int count, string what);
+    longint unsigned start;
+    order_steady = 1'b1;
+    fork
+      steady_loads(first, count);
+    join_none
+    start = core_cycle;
+    while (request_stall_run < 32 && core_cycle < start + 4000) begin
+      @(negedge core_clk);
+    end
+    if (request_stall_run < 32) begin
+      fail($sformatf("%s: req_ready never stayed low 32 cycles, so the die's queue and the park buffer did not fill", what));
+    end
+  endtask
+
+  // Update behind a held erase, past the wrap of the command ring. Four
+  // erases fill the slots of one die, a fifth waits at the head of the
+  // command router for a slot, and a map update of a cached LPN is taken
+  // behind it. cmd_ready must stay 0 until the update is accepted, which
+  // cannot come before the fifth erase leaves, so not before an erase of that
+  // die has been polled done on the bus. Every load of the LPN accepted from
+  // the first edge at which cmd_ready is 1 again must get the new PA
+  // (interface document, sections Command port and Ordering).
+  task automatic update_behind_wrapped_router();
+    localparam int CHANNEL = 1;
+    localparam int DIE = 5;
+    localparam int LOAD_GAP = 40;
+    localparam int LIMIT = 6000;
+    longint lpns;
+    longint target;
+    longint spare;
+    logic [31:0] old_pa;
+    logic [31:0] new_pa;
+    int commands_before;
+    longint unsigned taken;
+    longint unsigned rise;
+    longint unsigned start;
+    longint unsigned next_load;
+    int loads_after;
+    int tags [$];
+    int stale;
+
+    // four cached LPNs, the first one the target
+    lpns = fresh_lpns(16);
+    for (int k = 0; k < 4; k++) begin
+      define_entry(lpns + 4 * k, fresh_pa(2, k));
+    end
+    for (int k = 0; k < 4; k++) begin
+      void'(load(lpns + 4 * k));
+    end
+    drain(5000.0, "cached LPNs before the held update");
+    target = lpns;
+    old_pa = map_lookup(target);
+    new_pa = fresh_pa(3, 6);
+
+    // The router keeps commands in a ring of four entries, empty between
+    // steps, so its read index is the count of commands taken, modulo four.
+    // Updates of a spare LPN bring it to 3, so that the fifth erase waits in
+    // the last entry and the update behind it lands in the first.
+    spare = fresh_lpns(4);
+    while (commands_taken % 4 != 3) begin
+      map_update(spare, fresh_pa(2, 7));
+      wait_queues(2000.0);
+      cycles(8);
+    end
+    cycles(20);
+
+    bus_events[CHANNEL].delete();
+    monitor_record = 1'b1;
+    commands_before = commands_taken;
+    for (int k = 0; k < DIE_SLOTS + 1; k++) begin
+      void'(erase_block(fresh_pa(CHANNEL, DIE)));
+    end
+    map_update(target, new_pa);
+    start = core_cycle;
+    while (commands_taken < commands_before + DIE_SLOTS + 2 && core_cycle < start + 2000) begin
+      @(negedge core_clk);
+    end
+    if (commands_taken < commands_before + DIE_SLOTS + 2) begin
+      fail("update behind a held erase: the erases and the update were not all taken");
+      monitor_record = 1'b0;
+      return;
+    end
+    taken = last_command_cycle;
+
+    // cmd_ready from the update's edge on, with loads of the target
+    rise = 0;
+    next_load = taken + 1;
+    loads_after = 0;
+    while (loads_after < 3 && core_cycle < taken + LIMIT) begin
+      @(posedge core_clk);
+      if (rise == 0 && core_cycle > taken && cmd_ready === 1'b1) begin
+        rise = core_cycle;
+        if (!erase_polled(CHANNEL, DIE)) begin
+          fail($sformatf("update behind a held erase: cmd_ready is 1 at cycle %0d, %0d cycles after the map update of LPN %0h was taken (cycle %0d), while the fifth erase of channel %0d die %0d ahead of it still waits for a slot (no erase of that die polled done on the bus), so the update cannot have been accepted",
+                         rise, rise - taken, target, taken, CHANNEL, DIE));
+        end
+      end
+      if (core_cycle >= next_load) begin
+        tags.push_back(watched_load(target));
+        next_load = core_cycle + LOAD_GAP;
+        if (rise != 0 && core_cycle > rise + 8) begin
+          loads_after++;
+        end
+      end
+    end
+    if (rise == 0) begin
+      fail($sformatf("update behind a held erase: cmd_ready still 0 %0d cycles after the update was taken", LIMIT));
+    end else begin
+      $display("update behind a held erase: taken at cycle %0d, cmd_ready 1 again at cycle %0d", taken, rise);
+    end
+    drain(10000.0, "update behind a held erase");
+    monitor_record = 1'b0;
+    for (int n = 0; n < 4; n++) begin
+      bus_events[n].delete();
+    end
+
+    // loads accepted once the port showed the update accepted
+    stale = 0;
+    foreach (tags[k]) begin
+      if (rise != 0 && order_accepted_at.exists(tags[k]) && order_accepted_at[tags[k]] >= rise
+          && order_accepted_at[tags[k]] > taken + 8 && order_first_word.exists(tags[k])
+          && order_first_word[tags[k]] === expected_word(old_pa, PAGE_BLANK, 0)) begin
+        stale++;
+        if (stale == 1) begin
+          fail($sformatf("update behind a held erase: load of LPN %0h (tag %0d) accepted at cycle %0d, after cmd_ready was 1 again at cycle %0d, returned the page of the old PA %h, not of the new PA %h",
+                         target, tags[k], order_accepted_at[tags[k]], rise, old_pa, new_pa));
+        end
+      end
+    end
+    if (stale > 1) begin
+      fail($sformatf("update behind a held erase: %0d loads accepted after cmd_ready rose returned the old PA", stale));
+    end
+  endtask
+
+  // Erase behind a load that waits for its map entry. The load of an uncached
+  // LPN is accepted first and its map read is held in DRAM, and an erase of
+  // the block that the entry points to is taken 20 cycles later. The erase
+  // must wait for the load, which reads the page as it was before the erase
+  // (interface document, section Command port). With park set, every MSHR is
+  // first taken by loads of other lines, so the load parks for lack of one.
+  task automatic erase_behind_waiting_load(bit park, int channel, int die, int hold_cycles);
+    string what;
+    longint lines;
+    longint lpn;
+    logic [31:0] pa;
+    int tag;
+    int reads_before;
+    int erases_before;
+    int reads_expected;
+    longint unsigned accepted;
+    bit erase_first;
+    logic [63:0] before_erase;
+
+    what = park ? "erase behind a parked miss" : "erase behind a miss";
+    lines = fresh_lpns(4 * ORDER_MSHRS);
+    lpn = lines + 2 * ORDER_MSHRS + 2;
+    pa = fresh_pa(channel, die);
+    define_entry(lpn, pa);
+    if (park) begin
+      for (int k = 0; k < ORDER_MSHRS; k++) begin
+        define_entry(lines + 2 * k, fresh_pa((channel + 1) % 4, k % 8));
+      end
+    end
+    cycles(10);
+
+    u_dram.hold_reads = 1'b1;
+    reads_before = axi_reads_seen;
+    if (park) begin
+      for (int k = 0; k < ORDER_MSHRS; k++) begin
+        void'(load(lines + 2 * k));
+      end
+    end
+    tag = watched_load(lpn);
+    wait_accepted(tag, 2000, what);
+    accepted = order_accepted_at[tag];
+    cycles(20);
+    erases_before = bus_event_count[channel][EVENT_ERASE];
+    void'(erase_block(pa));
+    while (core_cycle < accepted + hold_cycles) begin
+      @(negedge core_clk);
+    end
+    erase_first = bus_event_count[channel][EVENT_ERASE] > erases_before;
+    reads_expected = park ? ORDER_MSHRS : 1;
+    if (axi_reads_seen - reads_before != reads_expected) begin
+      fail($sformatf("%s: %0d map reads while they were held, expected %0d", what, axi_reads_seen - reads_before,
+                     reads_expected));
+    end
+    u_dram.hold_reads = 1'b0;
+    drain(10000.0, what);
+
+    before_erase = expected_word(pa, PAGE_BLANK, 0);
+    if (!order_first_word.exists(tag)) begin
+      fail($sformatf("%s: load of LPN %0h (tag %0d) never delivered", what, lpn, tag));
+    end else if (order_first_word[tag] !== before_erase) begin
+      fail($sformatf("%s: load of LPN %0h (PA %h), accepted 20 cycles before the erase of its block was offered, returned %h, not the page from before the erase (%h)%s",
+                     what, lpn, pa, order_first_word[tag], before_erase,
+                     erase_first ? $sformatf("; the erase reached the bus of channel %0d while the load still waited for its map entry, held %0d cycles",
+                                             channel, hold_cycles) : ""));
+    end
+  endtask
+
+  // Erase behind a steady load of its die. Loads of one die keep its queue
+  // full and the park buffer busy, then an erase of that die and a program of
+  // a die on another channel are taken. The erase waits only for the loads
+  // accepted before it, which need at most ORDER_PARK + 4 reads of the die to
+  // free their credits, and the program must then leave the router behind it
+  // (interface document, sections Command port and Ordering). The program's
+  // first data-in beat on its bus is the bound.
+  task automatic erase_behind_steady_loads(int channel, int die);
+    localparam int PROGRAM_DIE = 1;
+    int program_channel;
+    int commands_before;
+    int beats_before;
+    int bound;
+    longint unsigned taken;
+    longint unsigned start;
+
+    program_channel = (channel + 2) % 4;
+    commands_before = commands_taken;
+    beats_before = data_in_beats[program_channel];
+    void'(erase_block(fresh_pa(channel, die)));
+    void'(program_page(fresh_pa(program_channel, PROGRAM_DIE), 1'b0));
+    start = core_cycle;
+    while (commands_taken == commands_before && core_cycle < start + 1000) begin
+      @(negedge core_clk);
+    end
+    taken = last_command_cycle;
+
+    // a read of the die takes T_READ units of 64 cycles and about 96 more
+    bound = (ORDER_PARK + 4) * (64 * t_read + 96) + 1000;
+    while (data_in_beats[program_channel] == beats_before && core_cycle < taken + bound) begin
+      @(negedge core_clk);
+    end
+    if (data_in_beats[program_channel] == beats_before) begin
+      fail($sformatf("erase behind steady loads: the program of channel %0d die %0d, taken behind an erase of channel %0d die %0d, had no data-in on its bus %0d cycles after the erase was taken, while loads of die %0d went on",
+                     program_channel, PROGRAM_DIE, channel, die, bound, die));
+    end else begin
+      $display("erase behind steady loads: program data-in %0d cycles after the erase was taken", core_cycle - taken);
+    end
+  endtask
+
+  // Miss behind steady hits of its die. Hits keep the die's queue full and
+  // one of them parked, and a load of an uncached LPN of the same die is
+  // accepted among them. Every accepted load delivers its codeword (interface
+  // document, sections Request port and Decoder port). After its fill the miss
+  // has at most RQ_DEPTH + ORDER_PARK reads of its die ahead of it, and the
+  // erase of the step beside it.
+  task automatic miss_behind_steady_hits(int channel, int die);
+    longint miss;
+    int tag;
+    int fills_before;
+    int codewords_before;
+    int bound;
+    longint unsigned start;
+    longint unsigned filled;
+
+    miss = fresh_lpns(4);
+    define_entry(miss, fresh_pa(channel, die));
+    fills_before = axi_fills_seen;
+    tag = watched_load(miss);
+    wait_accepted(tag, 4000, "miss behind steady hits");
+    start = core_cycle;
+    while (axi_fills_seen == fills_before && core_cycle < start + 2000) begin
+      @(negedge core_clk);
+    end
+    filled = core_cycle;
+    codewords_before = order_codewords;
+
+    bound = (RQ_DEPTH + ORDER_PARK + 4) * (64 * t_read + 96) + 64 * t_erase + 1000;
+    while (!order_delivered_at.exists(tag) && core_cycle < filled + bound) begin
+      @(negedge core_clk);
+    end
+    if (!order_delivered_at.exists(tag)) begin
+      fail($sformatf("miss behind steady hits: load of uncached LPN %0h (tag %0d) of channel %0d die %0d not delivered %0d cycles after its map read was answered, while %0d codewords of hits to its die were delivered",
+                     miss, tag, channel, die, bound, order_codewords - codewords_before));
+    end else begin
+      $display("miss behind steady hits: delivered %0d cycles after its fill, behind %0d codewords",
+               order_delivered_at[tag] - filled, order_codewords - codewords_before - 1);
+    end
+  endtask
+
+  task automatic test_order();
+    localparam int STEADY_CHANNEL = 0;
+    localparam int STEADY_DIE = 4;
+    longint lpns;
+    logic [31:0] pas [];
+    int commands_before;
+
+    xfer_words = 4;
+    t_read = 1;
+    t_prog = 2;
+    t_erase = 2;
+    // the run's earlier steps have drained; the new times go to the models
+    // and the registers
+    configure();
+    enable();
+    poll_completions = 1'b1;
+    repeat (20) @(posedge core_clk);
+
+    update_behind_wrapped_router();
+
+    erase_behind_waiting_load(1'b0, 0, 3, 400);
+    erase_behind_waiting_load(1'b1, 1, 6, 400);
+
+    // one die's queue kept full through the last two steps
+    lpns = fresh_lpns(4);
+    pas = new[2];
+    pas[0] = fresh_pa(STEADY_CHANNEL, STEADY_DIE);
+    pas[1] = fresh_pa(STEADY_CHANNEL, STEADY_DIE);
+    warm(lpns, 2, 1 << STEADY_CHANNEL, pas);
+    start_steady_loads(lpns, 2, "steady loads");
+    commands_before = commands_taken;
+    fork
+      erase_behind_steady_loads(STEADY_CHANNEL, STEADY_DIE);
+      begin
+        // the miss comes after the erase, which must not wait for it
+        while (commands_taken == commands_before) begin
+          @(negedge core_clk);
+        end
+        miss_behind_steady_hits(STEADY_CHANNEL, STEADY_DIE);
+      end
+    join
+    order_steady = 1'b0;
+    drain(20000.0, "steady loads");
+  endtask
diff --git a/tb/eco1_reset_steps.svh b/tb/eco1_reset_steps.svh
new file mode 100644
index 0000000..1ca5ef2
--- /dev/null
+++ b/tb/eco1_reset_steps.svh
@@ -0,0 +1,249 @@
+// Reset steps of functional ECO 1: presetn between accesses and the port
+// valids in a core reset. Included into the body of ftl_quad_tb, whose
+// helpers they use.
+
+  // Accesses made in the core domain since the last presetn or core reset,
+  // as the pins show them: each access that completes without PSLVERR.
+  int apb_made_since_reset = 0;
+
+  always @(posedge pclk) begin
+    if (!presetn || !core_rst_n) begin
+      apb_made_since_reset = 0;
+    end else if (apb_psel && apb_penable && apb_pready === 1'b1 && apb_pslverr === 1'b0) begin
+      apb_made_since_reset++;
+    end
+  end
+
+  // The bridge's request and acknowledge toggles flip once an access and
+  // restart together at a reset, so an odd number of accesses leaves both
+  // at 1. A read of T_READ makes the next access the odd one.
+  task automatic make_next_access_odd();
+    logic [31:0] value;
+    if (apb_made_since_reset % 2 == 1) begin
+      apb_read(REG_T_READ, value);
+    end
+  endtask
+
+  // Misses whose AXI reads the slave holds, so that the core domain is
+  // busy and its clock runs when presetn comes.
+  task automatic hold_core_busy();
+    longint lpns;
+    u_dram.hold_reads = 1'b1;
+    lpns = fresh_lpns(8);
+    for (int k = 0; k < 8; k++) begin
+      void'(load(lpns + 2 * k));
+    end
+    wait_queues(1000.0);
+    cycles(20);
+  endtask
+
+  // presetn with no access in flight and the core domain busy must change
+  // nothing there (interface document, section Resets: only an access in
+  // flight may have taken effect, and the registers keep their values;
+  // section APB: presetn keeps CMD_ERROR and AXI_ERROR). The access before
+  // it is the odd one since the last reset, once a CPL_POP read with
+  // completions queued behind it, about 100 ns before presetn, and once a
+  // write of ones to STATUS followed by both error flags set at the pins.
+  // presetn falls at a falling pclk edge, so that core_clk edges come before
+  // the pclk side of the bridge can take it. First, presetn comes during a
+  // CPL_POP read, whose entry alone may be lost.
+  task automatic presetn_after_last_access();
+    localparam int QUEUED = 5;
+    logic [31:0] value;
+    logic [31:0] word;
+    int queued;
+    realtime start;
+
+    // completions held in the queue, with the poller stopped
+    poll_completions = 1'b0;
+    #(200.0);
+    while (apb_busy) begin
+      @(posedge pclk);
+    end
+    for (int k = 0; k < QUEUED; k++) begin
+      if (k % 3 == 2) begin
+        void'(erase_block(fresh_pa(k % 4, 1 + k % 3)));
+      end else begin
+        void'(program_page(fresh_pa(k % 4, 1 + k % 3), k % 2));
+      end
+    end
+    start = $realtime;
+    do begin
+      #(100.0);
+      apb_read(REG_CPL_COUNT, value);
+    end while (value[5:0] < QUEUED && $realtime - start < 10000.0);
+    if (value[5:0] != QUEUED) begin
+      fail($sformatf("presetn after the last access: CPL_COUNT reads %0d with %0d programs and erases done",
+                     value[5:0], QUEUED));
+    end
+    queued = int'(value[5:0]);
+
+    // A CPL_POP read in flight, two pclk cycles into its access phase, may
+    // remove its entry, which is then lost, and nothing else. CPL_COUNT
+    // shows whether it did, and the drain allows exactly that loss.
+    fork
+      begin
+        logic [31:0] popped;
+        bit slverr;
+        bit done;
+        apb_access(1'b0, REG_CPL_POP, '0, popped, slverr, done);
+        if (done && !slverr && popped[31]) begin
+          on_completion(popped);
+        end
+      end
+    join_none
+    @(posedge apb_penable);
+    repeat (2) @(posedge pclk);
+    #(1.0);
+    pulse_apb_reset(PCLK_RESET_NS);
+    apb_read(REG_CPL_COUNT, value);
+    if (int'(value[5:0]) != queued && int'(value[5:0]) != queued - 1) begin
+      fail($sformatf("presetn across a CPL_POP read changed CPL_COUNT from %0d to %0d", queued, value[5:0]));
+    end
+    if (apb_pops_lost != 1) begin
+      fail($sformatf("presetn across a CPL_POP read: %0d completions counted as lost, expected 1", apb_pops_lost));
+    end
+    apb_pops_lost = queued - int'(value[5:0]);
+    queued = int'(value[5:0]);
+    apb_expect(REG_STATUS, 32'h7, 32'h1, "STATUS after presetn across a CPL_POP read");
+    clear_status();
+
+    // CPL_POP read last
+    hold_core_busy();
+    make_next_access_odd();
+    apb_read(REG_CPL_POP, word);
+    if (!word[31]) begin
+      fail($sformatf("presetn after the last access: CPL_POP read %h with %0d entries queued", word, queued));
+    end else begin
+      on_completion(word);
+      queued--;
+    end
+    #(100.0);
+    @(negedge pclk);
+    $display("[%0t] presetn after a CPL_POP read, %0d entries queued", $realtime, queued);
+    pulse_apb_reset(PCLK_RESET_NS);
+    u_dram.hold_reads = 1'b0;
+    apb_read(REG_CPL_COUNT, value);
+    if (int'(value[5:0]) != queued) begin
+      fail($sformatf("presetn with no access in flight changed CPL_COUNT from %0d to %0d: the core domain made the last access, a CPL_POP read, again, and no APB read returned the entry it removed",
+                     queued, value[5:0]));
+    end
+    apb_expect(REG_T_READ, 32'hFFFF, 32'(t_read), "T_READ after presetn after a CPL_POP read");
+    apb_expect(REG_CTRL, 32'h3, 32'h3, "CTRL after presetn after a CPL_POP read");
+    apb_expect(REG_STATUS, 32'h7, 32'h1, "STATUS after presetn after a CPL_POP read");
+
+    // a write of ones to STATUS last, then CMD_ERROR and AXI_ERROR
+    make_next_access_odd();
+    clear_status();
+    command_queue.push_back(command_word(4'd7, 0, 32'h0, 0));
+    u_dram.slverr_writes = 1;
+    map_update(fresh_lpns(2), fresh_pa(2, 3));
+    wait_queues(2000.0);
+    wait_writes(2000.0, "presetn after a write to STATUS");
+    cycles(20);
+    hold_core_busy();
+    @(negedge pclk);
+    $display("[%0t] presetn after a write of ones to STATUS, CMD_ERROR and AXI_ERROR set since", $realtime);
+    pulse_apb_reset(PCLK_RESET_NS);
+    u_dram.hold_reads = 1'b0;
+    apb_read(REG_STATUS, value);
+    if (value[2:1] != 2'b11) begin
+      fail($sformatf("presetn with no access in flight cleared STATUS %s: STATUS reads %h. The core domain made the last access, a write of ones to STATUS, again",
+                     value[2:1] == 2'b00 ? "CMD_ERROR and AXI_ERROR" : (value[1] ? "AXI_ERROR" : "CMD_ERROR"), value));
+    end
+    if (!value[0]) begin
+      fail($sformatf("STATUS.CORE_RESET not set by presetn: STATUS reads %h", value));
+    end
+    clear_status();
+    apb_expect(REG_STATUS, 32'h7, 32'h0, "STATUS cleared after presetn");
+
+    // every other completion arrives
+    poll_completions = 1'b1;
+    drain_with_lost_pops(10000.0);
+  endtask
+
+  // The AXI valids and dec_valid are 0 from the first core_clk edge after
+  // core_rst_n falls (interface document, section Resets; AXI4, section
+  // Reset: a master drives ARVALID, AWVALID and WVALID low in reset). The
+  // slave holds ARREADY, AWREADY and WREADY at 0 and the decoder holds
+  // dec_ready at 0, so a miss's read, an update's write and codewords all
+  // wait at their valids when the reset falls, clear of an edge. axi_rready
+  // and axi_bready are 0 from that edge too, since the miss and write-through
+  // units behind them are in reset from the next one (interface document,
+  // section Resets: a port whose logic is in reset takes nothing).
+  task automatic valids_low_from_first_reset_edge();
+    string names [6] = '{"axi_arvalid", "axi_awvalid", "axi_wvalid", "dec_valid", "axi_rready", "axi_bready"};
+    longint hits;
+    logic [31:0] pas [];
+    logic [3:0] valids;
+    logic [5:0] handshakes;
+    int first_low [6];
+    realtime start;
+
+    hits = fresh_lpns(8);
+    pas = new[4];
+    for (int k = 0; k < 4; k++) begin
+      pas[k] = fresh_pa(k, 2);
+    end
+    warm(hits, 4, 15, pas);
+    wait_writes(2000.0, "updates before the held valids");
+
+    // a read, a write and codewords waiting
+    u_dram.hold_readies = 1'b1;
+    decoder_hold = 1'b1;
+    void'(load(fresh_lpns(4)));
+    map_update(fresh_lpns(4), fresh_pa(1, 3));
+    for (int k = 0; k < 4; k++) begin
+      void'(load(hits + k));
+    end
+    start = $realtime;
+    valids = '0;
+    while (valids != 4'hF && $realtime - start < 3000.0) begin
+      @(posedge core_clk);
+      #(core_period * 0.5);
+      valids = {dec_valid === 1'b1, axi_wvalid === 1'b1, axi_awvalid === 1'b1, axi_arvalid === 1'b1};
+    end
+    if (valids != 4'hF) begin
+      fail($sformatf("valids in a core reset: not every valid waits before the reset (arvalid %b awvalid %b wvalid %b dec_valid %b)",
+                     axi_arvalid, axi_awvalid, axi_wvalid, dec_valid));
+    end
+
+    // the reset, with every valid sampled between edges
+    $display("[%0t] core reset with axi_arvalid, axi_awvalid, axi_wvalid and dec_valid waiting", $realtime);
+    for (int n = 0; n < 4; n++) begin
+      open_cut_window(n, CORE_RESET_NS);
+    end
+    core_reset_begin();
+    start = $realtime;
+    first_low = '{0, 0, 0, 0, 0, 0};
+    for (int edge_count = 1; edge_count <= 4; edge_count++) begin
+      @(posedge core_clk);
+      #(core_period * 0.5);
+      handshakes = {axi_bready, axi_rready, dec_valid, axi_wvalid, axi_awvalid, axi_arvalid};
+      for (int k = 0; k < 6; k++) begin
+        if (first_low[k] == 0 && handshakes[k] === 1'b0) begin
+          first_low[k] = edge_count;
+        end
+      end
+    end
+    for (int k = 0; k < 6; k++) begin
+      if (first_low[k] == 0) begin
+        fail($sformatf("core reset: %s still not 0 four core_clk edges after core_rst_n fell, 0 expected from the first",
+                       names[k]));
+      end else if (first_low[k] > 1) begin
+        fail($sformatf("core reset: %s still 1 after the first core_clk edge after core_rst_n fell, 0 only from edge %0d",
+                       names[k], first_low[k]));
+      end
+    end
+    u_dram.hold_readies = 1'b0;
+    decoder_hold = 1'b0;
+    while ($realtime - start < CORE_RESET_NS) begin
+      #(1.0);
+    end
+    core_rst_n = 1'b1;
+    bring_up();
+    for (int k = 0; k < 4; k++) begin
+      void'(load(hits + k));
+    end
+    drain(5000.0, "loads after the reset with held valids");
+  endtask
diff --git a/tb/ftl_quad_tb.sv b/tb/ftl_quad_tb.sv
index eb1d228..6f9e23a 100644
--- a/tb/ftl_quad_tb.sv
+++ b/tb/ftl_quad_tb.sv
@@ -2416,7 +2416,8 @@ module ftl_quad_tb;
   // APB master
   bit apb_busy = 1'b0;
   bit apb_abort = 1'b0;
-  bit apb_pop_in_flight = 1'b0;
+  // from the setup phase until PREADY or presetn ends the transfer
+  bit apb_transfer_open = 1'b0;
   int apb_pops_lost = 0;
 
   task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
@@ -2439,6 +2440,7 @@ module ftl_quad_tb;
       if (write && address == REG_CTRL && wdata[0]) begin
         enable_written = 1'b1;
       end
+      apb_transfer_open = 1'b1;
       @(negedge pclk);
       apb_penable = 1'b1;
       waited = 0;
@@ -2459,6 +2461,7 @@ module ftl_quad_tb;
           end
         end
       end
+      apb_transfer_open = 1'b0;
       @(negedge pclk);
       apb_psel = 1'b0;
       apb_penable = 1'b0;
@@ -2502,18 +2505,15 @@ module ftl_quad_tb;
     bit done;
     forever begin
       if (poll_completions && core_rst_n && presetn && operations.size() > 0) begin
-        apb_pop_in_flight = 1'b1;
+        // a pop cut by presetn is counted in pulse_apb_reset
         apb_access(1'b0, REG_CPL_POP, '0, word, slverr, done);
-        apb_pop_in_flight = 1'b0;
-        if (!done) begin
-          apb_pops_lost++;
-        end else if (slverr) begin
+        if (done && slverr) begin
           if (core_rst_n) begin
             fail("CPL_POP gave PSLVERR");
           end
-        end else if (word[31]) begin
+        end else if (done && word[31]) begin
           on_completion(word);
-        end else begin
+        end else if (done) begin
           #(100.0);
         end
       end else begin
@@ -2622,6 +2622,7 @@ module ftl_quad_tb;
       end
     end
     operations.delete();
+    apb_pops_lost = 0;
     foreach (die_order[k]) begin
       die_order[k].delete();
     end
@@ -2792,11 +2793,15 @@ module ftl_quad_tb;
     rxrst_n[channel] = 1'b1;
   endtask
 
+  // A CPL_POP read on the bus when presetn falls may have removed its entry
+  // in the core domain and gets no response, so that completion may be lost
+  // (interface document, section Resets). Nothing else may be lost.
   task automatic pulse_apb_reset(real length_ns);
     $display("[%0t] APB reset for %0.1f ns", $realtime, length_ns);
     presetn = 1'b0;
-    if (apb_pop_in_flight) begin
+    if (apb_transfer_open && apb_psel && !apb_pwrite && apb_paddr == REG_CPL_POP) begin
       apb_pops_lost++;
+      $display("[%0t] a CPL_POP read is in flight at presetn, so its completion may be lost", $realtime);
     end
     #(length_ns);
     presetn = 1'b1;
@@ -5161,6 +5166,8 @@ module ftl_quad_tb;
 
     // a die suspended through a core reset
     suspend_through_reset(3, 1'b1);
+
+    valids_low_from_first_reset_edge();
   endtask
 
   // ---------------------------------------------------------------------------
@@ -5478,17 +5485,12 @@ module ftl_quad_tb;
       apb_expect(REG_STATUS, 32'h1, 32'h1, "CORE_RESET after presetn");
       apb_expect(REG_CTRL, 32'h1, 32'h1, "CTRL keeps ENABLE through presetn");
       clear_status();
-      if (apb_pops_lost > 0) begin
-        // a completion popped by a lost access is gone
-        foreach (operations[tag]) begin
-          break;
-        end
-      end
       drain_with_lost_pops(30000.0);
     end
 
     apb_reset_across_access();
     apb_fast_pclk();
+    presetn_after_last_access();
   endtask
 
   // ---------------------------------------------------------------------------
@@ -5547,17 +5549,51 @@ module ftl_quad_tb;
     repeat (4) @(posedge pclk);
   endtask
 
+  // Drain after presetn. At most apb_pops_lost programs and erases may
+  // never complete, and every one left beyond that count is reported. The
+  // wait also ends once no completion has come for NO_COMPLETION_NS with
+  // every load done.
+  localparam real NO_COMPLETION_NS = 1500.0;
+
   task automatic drain_with_lost_pops(real limit_ns);
     realtime start;
+    realtime progress;
+    int completions_before;
+
     start = $realtime;
+    progress = $realtime;
+    completions_before = completions_checked;
     while (!(loads.size() == 0 && request_queue.size() == 0 && command_queue.size() == 0 &&
              operations.size() <= apb_pops_lost) && $realtime - start < limit_ns) begin
       #(50.0);
+      if (completions_checked != completions_before) begin
+        completions_before = completions_checked;
+        progress = $realtime;
+      end
+      if (loads.size() == 0 && request_queue.size() == 0 && command_queue.size() == 0 &&
+          $realtime - progress > NO_COMPLETION_NS) begin
+        break;
+      end
     end
-    if (operations.size() > apb_pops_lost || loads.size() > 0) begin
-      fail($sformatf("presetn: %0d loads and %0d operations left, %0d pops lost", loads.size(), operations.size(), apb_pops_lost));
+    if (loads.size() > 0 || request_queue.size() > 0 || command_queue.size() > 0) begin
+      fail($sformatf("presetn: %0d loads, %0d requests and %0d commands left", loads.size(),
+                     request_queue.size(), command_queue.size()));
     end
+
+    // late completions
     #(500.0);
+    if (operations.size() > apb_pops_lost) begin
+      fail($sformatf("presetn: %0d programs and erases never completed, at most %0d may be lost to presetn",
+                     operations.size(), apb_pops_lost));
+      foreach (operations[tag]) begin
+        fail($sformatf("presetn: %s tag %0d of channel %0d die %0d (PA %h) never completed",
+                       operations[tag].erase ? "erase" : "program", tag, operations[tag].channel,
+                       operations[tag].die, operations[tag].pa));
+      end
+    end
+    foreach (operations[tag]) begin
+      release_pending(operations[tag]);
+    end
     operations.delete();
     foreach (die_order[k]) begin
       die_order[k].delete();
@@ -5628,8 +5664,8 @@ module ftl_quad_tb;
       "flash": return 130000.0;
       "stall_idle": return 170000.0;
       "park": return 30000.0;
-      "cache_order": return 25000.0;
-      "reset_apb": return 15000.0;
+      "cache_order": return 60000.0;
+      "reset_apb": return 25000.0;
       default: return 40000.0;
     endcase
   endfunction
@@ -5849,9 +5885,14 @@ module ftl_quad_tb;
       test_name = run_name();
       run_start();
       test_cache_order();
+      // the ordering steps of functional ECO 1 start with the router empty
+      drain(20000.0, "cache order steps");
+      test_order();
       run_end();
     end
   end
 
+`include "eco1_reset_steps.svh"
 `include "eco1_arbiter_steps.svh"
+`include "eco1_order_steps.svh"
 endmodule
diff --git a/tb/tb_axi_dram.sv b/tb/tb_axi_dram.sv
index f4e866b..62e1702 100644
--- a/tb/tb_axi_dram.sv
+++ b/tb/tb_axi_dram.sv
@@ -76,6 +76,10 @@ module tb_axi_dram #(
   bit hold_writes = 0;
   bit apply_at_response = 0;
 
+  // While hold_readies is 1, ARREADY, AWREADY and WREADY stay 0, so that
+  // every read and write the block offers waits at its valid.
+  bit hold_readies = 0;
+
   // cycles in which a due read waited for an earlier write
   int read_wait_cycles = 0;
 
@@ -542,9 +546,9 @@ module tb_axi_dram #(
       end
 
       // readies for the next edge
-      axi_arready <= !stall();
-      axi_wready <= !stall();
-      axi_awready <= aw_waited >= stall_aw && !stall();
+      axi_arready <= !stall() && !hold_readies;
+      axi_wready <= !stall() && !hold_readies;
+      axi_awready <= aw_waited >= stall_aw && !stall() && !hold_readies;
     end
   end
 
