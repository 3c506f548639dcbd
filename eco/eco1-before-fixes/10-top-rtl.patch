diff --git a/rtl/top/ftl_cmd_router.sv b/rtl/top/ftl_cmd_router.sv
index 24b6523..0af7dd5 100644
--- a/rtl/top/ftl_cmd_router.sv
+++ b/rtl/top/ftl_cmd_router.sv
@@ -3,7 +3,10 @@
 // program or erase when its die has a slot credit, a map update when the
 // lookup takes it, an illegal opcode at once with CMD_ERROR. An erase also
 // waits until no earlier update or translated load of its die is still in
-// the lookup, seen as clear for ERASE_QUIET gated cycles in a row.
+// the lookup, seen as clear for ERASE_QUIET gated cycles in a row. cmd_ready
+// is 0 for a cycle after each command it takes, and stays 0 while a map
+// update is in the router, so the port shows the edge that accepts an
+// update: the last edge before cmd_ready is 1 again.
 module ftl_cmd_router
   import ftl_pkg::*;
 (
@@ -146,11 +149,32 @@ module ftl_cmd_router
                    + (COUNT_W+2)'(first_valid)
                    + (COUNT_W+2)'(cmd_ready);
 
+  // Map updates still in the router after this edge. The command taken on
+  // this edge is not decoded yet, so cmd_ready falls for one cycle after every
+  // command, and cmd_valid meets only the last gate of the ready flop.
+  logic [DEPTH-1:0]         entry_update;
+  logic                     update_stays;
+  (* keep *) logic          ready_without_command;
+
+  always_comb begin
+    for (int entry = 0; entry < DEPTH; entry++) begin
+      entry_update[entry] = COUNT_W'(INDEX_W'(entry) - read_index) < queue_count
+                          && queue[entry][85:82] == OP_MAP_UPDATE
+                          && !(update_fire && read_index == INDEX_W'(entry));
+    end
+  end
+
+  assign update_stays = (first_valid && first_entry[85:82] == OP_MAP_UPDATE)
+                      || (second_valid && second_entry[85:82] == OP_MAP_UPDATE)
+                      || |entry_update;
+
+  assign ready_without_command = ports_open && committed < (COUNT_W+2)'(DEPTH) && !update_stays;
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       cmd_ready <= 1'b0;
     end else begin
-      cmd_ready <= ports_open && committed < (COUNT_W+2)'(DEPTH);
+      cmd_ready <= ready_without_command && !(cmd_valid && cmd_ready);
     end
   end
 
diff --git a/rtl/top/ftl_lookup.sv b/rtl/top/ftl_lookup.sv
index 5754d24..dfacf30 100644
--- a/rtl/top/ftl_lookup.sv
+++ b/rtl/top/ftl_lookup.sv
@@ -1,13 +1,14 @@
-// Lookup pipeline of the map cache. Edge 0 takes one operation a cycle (fill,
-// map update, MSHR replay, park replay or request, in that order) into the
-// request pin register, which addresses the bank's SRAMs for the read at edge
-// 1. A request taken at the pins while edge 0 holds waits in a one-entry skid,
-// so req_ready comes from a flop. Edge 2 registers the way compares, edge 3
-// decides hit, park, miss, fill and update writes, and edge 4 drives the
-// partition read ports and the SRAM write. One write register per bank lets a
-// lookup that already waited a cycle go ahead of a write, and a bypass from
-// that register and from edge 4 keeps every operation at edges 1 to 3 on the
-// newest line.
+// Lookup pipeline of the map cache. Edge 0 takes one operation a cycle into
+// the request pin register, which addresses the bank's SRAMs for the read at
+// edge 1. req_ready is a flop that promises the next edge to the pins: it is 1
+// only when edge 0 will be free and no write will meet that edge's read, and
+// otherwise a fill, map update, MSHR replay or park replay (in that order)
+// takes the edge, so a request is accepted on the edge that takes it. Edge 2
+// registers the way compares, edge 3 decides hit, park, miss, fill and update
+// writes, and edge 4 drives the partition read ports and the SRAM write. One
+// write register per bank lets a lookup that already waited a cycle go ahead
+// of a write, and a bypass from that register and from edge 4 keeps every
+// operation at edges 1 to 3 on the newest line.
 module ftl_lookup
   import ftl_pkg::*;
 (
@@ -149,7 +150,6 @@ module ftl_lookup
   logic [SET_W-1:0]         sweep_set;
   logic [PW:0]              reservations;
   logic [PW:0]              reservations_next;
-  logic                     reservation_free;
   logic                     reserve_valid;
   logic [4:0]               reserve_die;
   logic [1:0]               round_robin [2];
@@ -267,71 +267,57 @@ module ftl_lookup
   logic                     take_park;
   logic                     take_request;
   logic                     update_offered;
+  logic                     others_waiting;
+  logic                     write_ahead;
+  logic [1:0]               held_next_valid;
   operation_t               incoming;
   (* keep *) operation_t    stage0_kept;
   operation_t               pin_request;
 
-  // request skid entry and the ready register
+  // the ready register promises the next edge to the pins
   logic                     request_ready;
-  logic                     request_turn;
   (* keep *) logic          pin_select;
-  (* keep *) logic          skid_select;
-  (* keep *) logic          skid_load;
-  logic                     skid_valid;
-  logic [LPN_W-1:0]         skid_lpn;
-  logic [TAG_W-1:0]         skid_tag;
+  logic                     request_counted;
+  (* keep *) logic          free_without_pins;
+  (* keep *) logic          pin_fills_park;
 
   assign update_offered = upd_valid & wthru_free;
-  assign take_fill = sweep_done & slot_free & fill_candidate_valid;
-  assign upd_ready = sweep_done & slot_free & ~fill_candidate_valid & wthru_free;
+  assign others_waiting = fill_candidate_valid | update_offered | replay_candidate_valid | park_candidate_valid;
+  assign take_fill = sweep_done & slot_free & ~request_ready & fill_candidate_valid;
+  assign upd_ready = sweep_done & slot_free & ~request_ready & ~fill_candidate_valid & wthru_free;
   assign take_update = upd_valid & upd_ready;
-  assign take_replay = sweep_done & slot_free & ~fill_candidate_valid & ~update_offered
+  assign take_replay = sweep_done & slot_free & ~request_ready & ~fill_candidate_valid & ~update_offered
                      & replay_candidate_valid;
-  assign take_park = sweep_done & slot_free & ~fill_candidate_valid & ~update_offered
+  assign take_park = sweep_done & slot_free & ~request_ready & ~fill_candidate_valid & ~update_offered
                    & ~replay_candidate_valid & park_candidate_valid;
+  assign pin_select = request_ready;
+  assign take_request = pin_select & req_valid;
+
+  // A write pending next cycle could hold the operation at edge 0, so the
+  // pins get the edge after it only with no write pending. The edge-3
+  // operation stands for its write before the hit and MSHR compares decide
+  // it, and the write register for its next state.
+  for (genvar b = 0; b < 2; b++) begin : g_held_next
+    assign held_next_valid[b] = held_write[b].valid ? (stage3_write_here[b] | ~write_now[b])
+                                                    : (stage3_write_here[b] & ~write_now[b]);
+  end
 
-  // A request waits behind any update offered, also one that waits for a
-  // write entry, so that loads accepted after an update see it. The skid
-  // entry has the request's place in this order, and the pins come in only
-  // while it is empty.
-  assign request_turn = sweep_done & slot_free & ~fill_candidate_valid & ~upd_valid
-                      & ~replay_candidate_valid & ~park_candidate_valid & reservation_free;
-  assign skid_select = request_turn & skid_valid;
-  assign pin_select = request_turn & ~skid_valid & request_ready;
-  assign skid_load = request_ready & ~pin_select;
-  assign take_request = skid_select | (pin_select & req_valid);
+  assign write_ahead = (stage2.valid & (stage2.kind != KIND_LOOKUP)) | (|held_next_valid);
 
   // The request pins meet only the last select of each edge-0 register, so
-  // that every request input reaches a flop through one or two gates. The
-  // selects are kept as nets, or synthesis folds them into the pin paths.
-  // The two flags take req_valid through one gate each: what each would be
-  // without a pin request, and whether a pin request fills the skid entry,
-  // are kept as nets, the reset folded in.
+  // that every request input reaches a flop through one or two gates. While
+  // other operations wait, the pins get every other edge. req_valid reaches
+  // the ready flop through one gate, when a request taken now would fill the
+  // park reservations.
   assign req_ready = request_ready;
 
-  (* keep *) logic          skid_stays;
-  (* keep *) logic          skid_fills;
   (* keep *) logic          ready_without_pins;
 
-  assign skid_stays = pipe_rst_n & skid_valid & ~skid_select;
-  assign skid_fills = pipe_rst_n & skid_load;
-  assign ready_without_pins = pipe_rst_n & sweep_done & ports_enable & ~(skid_valid & ~skid_select);
+  assign ready_without_pins = pipe_rst_n & sweep_done & ports_enable & free_without_pins & ~write_ahead
+                            & ~(others_waiting & request_ready);
 
   always_ff @(posedge clk) begin
-    request_ready <= ready_without_pins & ~(skid_fills & req_valid);
-    skid_valid <= skid_stays | (skid_fills & req_valid);
-  end
-
-  always_ff @(posedge clk) begin
-    if (!pipe_rst_n) begin
-      skid_lpn <= '0;
-      skid_tag <= '0;
-    end else begin
-      if (skid_load) begin
-        skid_lpn <= req_addr[45:12];
-        skid_tag <= req_tag;
-      end
-    end
+    request_ready <= ready_without_pins & ~(pin_fills_park & req_valid);
   end
 
   always_comb begin
@@ -362,13 +348,8 @@ module ftl_lookup
       incoming.holds_reservation = 1'b1;
       incoming.reserved = park_candidate_credit_wait;
       incoming.reserved_die = park_candidate_die;
-    end else begin
-      incoming.kind = KIND_LOOKUP;
-      incoming.lpn = skid_lpn;
-      incoming.tag = skid_tag;
-      incoming.holds_reservation = 1'b1;
     end
-    incoming.valid = take_fill | take_update | take_replay | take_park | skid_select;
+    incoming.valid = take_fill | take_update | take_replay | take_park;
   end
 
   always_comb begin
@@ -866,28 +847,20 @@ module ftl_lookup
   // reservations and credits
 
   // The count takes a new request one edge late, from a flop, so that the
-  // request valid meets only the last gate of the free flag. A pin request
-  // is taken only while the skid entry is empty, and a count under PARK - 1
-  // is also under PARK, so the flag is the one without a pin request, cleared
-  // by a pin request when the count would reach PARK.
-  logic                     request_counted;
-  (* keep *) logic          free_without_pins;
-  (* keep *) logic          pin_fills_park;
-
+  // request valid meets only the last gate of the ready flag. The flag is the
+  // one without a pin request, cleared by a pin request when the count would
+  // reach PARK.
   assign reservations_next = reservations + (PW + 1)'(request_counted) - (PW + 1)'(stage3_release);
-  assign free_without_pins = skid_select ? (reservations_next < (PW + 1)'(PARK - 1))
-                                         : (reservations_next < (PW + 1)'(PARK));
+  assign free_without_pins = reservations_next < (PW + 1)'(PARK);
   assign pin_fills_park = pin_select & ~(reservations_next < (PW + 1)'(PARK - 1));
 
   always_ff @(posedge clk) begin
     if (!pipe_rst_n) begin
       reservations <= '0;
       request_counted <= 1'b0;
-      reservation_free <= 1'b0;
     end else begin
       reservations <= reservations_next;
       request_counted <= take_request;
-      reservation_free <= free_without_pins & ~(pin_fills_park & req_valid);
     end
   end
 
@@ -1084,7 +1057,6 @@ module ftl_lookup
 
   assign busy = ~sweep_done | stage0.valid | stage1.valid | stage2.valid | stage3_write.valid
               | stage3_go | held_write[0].valid | held_write[1].valid | (reservations != '0) | request_counted
-              | skid_valid
               | |rd_valid | |shadow_valid | park_busy | miss_busy | wthru_busy
               | credits_outstanding | axi_error;
 
@@ -1099,6 +1071,8 @@ module ftl_lookup
       assert (held_tag_equal == (held2.word[CACHE_TAG_W-1:0] == tag2));
     end
     if (pipe_rst_n) begin
+      // the edge promised to the pins is free
+      assert (!request_ready || slot_free);
       // a lookup that holds a reservation finds a park entry
       assert (!(park_now && !stage2.from_park && park_full));
       // only a lookup with a reservation parks
diff --git a/rtl/top/ftl_quad.sv b/rtl/top/ftl_quad.sv
index 9952315..aab900f 100644
--- a/rtl/top/ftl_quad.sv
+++ b/rtl/top/ftl_quad.sv
@@ -155,6 +155,7 @@ module ftl_quad
 
   // lookup
   logic                                   ports_enable;
+  logic                                   ports_live;
   logic [AXI_ADDR_W-1:4]                  map_base;
   logic                                   sweep_done;
   logic                                   axi_error;
@@ -343,6 +344,12 @@ module ftl_quad
   assign core_bridge_rst_n = core_rst_sync_n & core_presetn_n;
   assign pclk_bridge_rst_n = pclk_rst_sync_n & pclk_core_rst_n;
 
+  // The port ready registers take the synchronized reset itself, which
+  // asserts at once, so that every ready is 0 from the first edge after
+  // core_rst_n falls. Their units' reset registers assert on that edge too,
+  // and a ready that took only them would stay 1 for one cycle of reset.
+  assign ports_live = ports_enable & core_rst_sync_n;
+
   // map cache and lookup pipeline
   ftl_lookup u_lookup (
     .clk(core_clk),
@@ -352,7 +359,7 @@ module ftl_quad
     .req_ready(req_ready),
     .req_addr(req_addr),
     .req_tag(req_tag),
-    .ports_enable(ports_enable),
+    .ports_enable(ports_live),
     .map_base(map_base),
     .sweep_done(sweep_done),
     .axi_error(axi_error),
@@ -400,7 +407,7 @@ module ftl_quad
     .axi_bresp(axi_bresp)
   );
 
-  assign ports_open = ports_enable & sweep_done;
+  assign ports_open = ports_live & sweep_done;
 
   // command router
   ftl_cmd_router u_cmd_router (
