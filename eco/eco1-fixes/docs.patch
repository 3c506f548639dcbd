Only in b: .git
diff --git a/constraints/ftl_quad_func.sdc b/constraints/ftl_quad_func.sdc
--- a/constraints/ftl_quad_func.sdc
+++ b/constraints/ftl_quad_func.sdc
@@ -129,10 +129,10 @@
 # through a synchronizer's asynchronous clear is no single-cycle path: what the
 # registers behind a cleared synchronizer take on the first edge after the fall is
 # discarded, since the same reset holds them from the next edge on or gives its
-# own outcome first on that edge. Not so for presetn alone at the APB bridge: it
-# clears the core half's request synchronizer, and the register file and
-# completion queue behind it, which presetn does not reset, can take the last
-# access again on that edge (design review, row X2). Release is timed from the
+# own outcome first on that edge. The APB bridge's core-side request synchronizer
+# takes only the core reset, which also resets the register file and completion
+# queue behind it; its pclk-side acknowledge synchronizer feeds the APB slave,
+# which answers a core reset with PSLVERR first. Release is timed from the
 # synchronizer's own clock edge.
 set_disable_timing -from RESETN -to QN [get_cells -hierarchical -filter "ref_name =~ DFFASRHQN*"]
 
diff --git a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -177,8 +177,9 @@
 it is accepted on that edge: the edge writes it into the lookup pipeline's pin
 register. ``req_ready`` comes from a register. It is 1 only when the invalidate
 sweep after a core reset is done, ``CTRL.ENABLE`` is 1, a park-buffer entry can be
-reserved for the request, and the pipeline's edge 0 is free for it on the next edge
-(see the specification, section Lookup pipeline). While fills, map updates or
+reserved for the request, the pipeline's edge 0 is free for it on the next edge,
+and no load that missed is held for (a waiter whose die keeps a hit parked; see the
+specification, sections Lookup pipeline and Miss unit). While fills, map updates or
 replays wait for edge 0, ``req_ready`` is 0 on every other edge at least. A request
 never waits inside the block before it is accepted, so ``req_ready`` may be 1 or 0
 in the cycle after any handshake. A core reset discards accepted requests, as
@@ -254,8 +255,13 @@
 and ``cmd_ready`` rising after the reset marks no acceptance (see Resets).
 
 An erase is held in the command router until every earlier map update has taken
-effect in the map cache and no earlier load translated to the erased die is still
-in the top (pipeline or park buffer). In the partition the erase is not granted
+effect in the map cache and no earlier load that is translated to the erased die,
+or not translated yet (waiting for its map entry in an MSHR, or parked for one), is
+still in the top (pipeline, park buffer or miss unit). The hold counts every load
+accepted before the erase, and may count loads accepted while the erase waits in
+the router, until it has reached the head of the queue and no load counted for an
+earlier erase is left. It counts no load accepted after that, so a steady stream of
+loads of its die does not hold it. In the partition the erase is not granted
 before every read of its die that was queued ahead of it has finished its
 data-out. A load therefore never reads a block that an erase behind it removes.
 
@@ -963,16 +969,19 @@
    * - ``fl<n>_rxrst_n``
      - The receive domain of channel n is reset, and with it both sides of its codeword FIFO. Each data-out and status read of the channel that was granted and not wholly received ends: a read with one ``dec_`` word of status 1 (after any good words already delivered), a status read by polling again. The sequencer stops its current data-out, and new data-outs wait until the receive side is out of reset. Nothing else of the channel is lost.
    * - ``presetn``
-     - The APB bridge and the ``pclk`` domain are reset and ``STATUS.CORE_RESET`` is set. The core-side half of the bridge is reset too; the registers keep their values. An APB access in flight gets no response. If it had already reached the core domain it has taken effect: a write has changed its register, and a ``CPL_POP`` read has removed its entry, which is then lost.
+     - The ``pclk`` domain and the ``pclk`` side of the APB bridge are reset and ``STATUS.CORE_RESET`` is set. Nothing in the core domain is reset: the registers and the completion queue keep their values, and the core domain makes no access but those of APB transfers. An APB access in flight gets no response, and is made in the core domain all the same, once: a write changes its register, and a ``CPL_POP`` read removes its entry, which is then lost. The first access after the reset waits (``apb_pready`` 0) until that access has been made.
 
 While a port's logic is in reset, or the logic on the other side of a crossing it
 feeds is, it takes nothing: ``req_ready``, ``cmd_ready`` and ``pd_ready`` are 0
 from the first ``core_clk`` rising edge after ``core_rst_n`` falls until ``ENABLE``
 is set after the reset, and ``apb_pready`` is held 0 while the bridge is in reset.
-The three ready registers take the synchronized core reset itself, which asserts
+Nor does it offer anything: ``axi_arvalid``, ``axi_awvalid``, ``axi_wvalid`` and
+``dec_valid`` are 0 from that same first edge, and so are ``axi_rready`` and
+``axi_bready``, until the logic behind them is out of reset. These port registers
+take the synchronized core reset itself, which asserts
 at once, while the units behind them take it through reset registers of their own
 that assert on that same first edge. A transfer can therefore be taken only on the
-first edge, from readies set before the fall, and there it is accepted before its
+first edge, from readies and valids set before the fall, and there it is accepted before its
 unit is in reset, which then discards it like every other accepted transfer: a
 load never completes, a program or erase never runs, and a map update that has
 not been written through may leave either PA in the DRAM map table. A map update
diff --git a/doc/specification.rst b/doc/specification.rst
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -293,7 +293,16 @@
 and enters the pipeline as a fill. Once the fill has written, the MSHR's waiters
 replay one at a time. A waiter is offered only while no hit of its die is parked
 and its die keeps a credit for every lookup ahead of it that holds none, and four
-more, and the credit is reserved when the replay issues. The four cover the
+more, and the credit is reserved when the replay issues. A waiter whose line is
+filled and whose die has a credit but a parked hit is held for, one waiter at a
+time: while none is, a turn pointer visits one of the 64 waiters a cycle and marks
+it if it is such a waiter, and while a waiter is marked ``req_ready`` stays 0, until
+it has replayed or its line is fetched again. No load parks behind it then but those
+already in the pipeline, so the at most ``PARK`` = 8 parked loads of its die leave
+as the die returns credits, and it replays; fills, updates and other replays go on
+meanwhile. So a waiter whose line stays filled is marked within 64 cycles of the end
+of each earlier mark, and each mark ends once the parked loads of its die and the
+waiters picked ahead of it have left, however fast hits of that die were offered. The four cover the
 lookups and replays that can take a credit of the die in the two registered cycles
 between the offer and the issue. So every lookup ahead of the replay finds a
 credit, no hit of the die parks before the replay reaches edge 3, and the replay
@@ -340,11 +349,8 @@
 whose line was evicted again stays a waiter and the line is fetched once more. The
 interface allows either address for such loads. The models do not cover the RTL's
 re-read, so a waiter that loses its line repeatedly under adversarial traffic is
-an open liveness question that no model or test has settled, and ECO 1 leaves it
-open. A waiter can also wait without bound without losing its line: it replays
-only while no hit of its die is parked, so hits to that die that keep arriving
-faster than the die frees queue entries keep one parked at all times and hold the
-waiter back.
+an open liveness question that no model or test has settled. A waiter that keeps
+its line has the bound given under Miss unit.
 
 Channel decode and credits. The channel is ``PA[31:30]``, the die ``PA[29:27]``. The
 top holds ``RQ_DEPTH`` read credits for each of the 32 dies. A lookup at edge 3
@@ -363,8 +369,19 @@
 router holds, and ``cmd_ready`` rising after the reset marks no acceptance. Map updates pass the router one at a time, at
 most one in four cycles (pin register, second stage, queue, and edge 0 with the
 ready register). An erase waits until no earlier
-update is in the pipeline and no load already translated to its die is still at
-edges 3 to 5 or parked. The router looks at a per-die count of such loads.
+update is in the pipeline, and no load of the old epoch that is translated to its
+die, or not translated yet, is still in the top. Every load takes the lookup's
+current load epoch (one bit) at its accepting edge and keeps it while it is at
+edges 0 to 5, parked or an MSHR waiter. An erase at the router's head flips the
+epoch once no load of the other epoch is left, so that every load accepted before
+the erase is of the old epoch and none accepted after the flip is; the erase then
+waits for the old epoch's loads of its die, and for all of them that are at edges
+0 to 2, parked for an MSHR or waiting in one, which have no die yet. The router
+gives the lookup the die of its head command, the lookup returns one flag for that
+die and one for any load of the old epoch, and the router counts three clear cycles
+from the flip, as the flags come through a register. Loads accepted after the flip
+never hold the erase, so it waits at most for the loads in the top at the flip,
+and the flip at most for those of the epoch before.
 
 Program-data router
 -------------------
diff --git a/signoff/ftl_quad_eco1.toml b/signoff/ftl_quad_eco1.toml
--- a/signoff/ftl_quad_eco1.toml
+++ b/signoff/ftl_quad_eco1.toml
@@ -70,12 +70,12 @@
 [[crossing]]
 scheme = "reset"
 from = ["core_rst_n", "presetn"]
-reason = "resets assert at once and release through two-stage reset synchronizers (ftl_reset_sync) in each top domain"
+reason = "resets assert at once and release through two-stage reset synchronizers (ftl_reset_sync): core_rst_n in the core and pclk domains, presetn in the pclk domain alone"
 
 [[crossing]]
 scheme = "qualified"
 from = ["u_bridge.response", "u_bridge.held_addr", "u_bridge.held_wdata", "u_bridge.held_write"]
-reason = "APB bridge: the held request and response words are taken on the other clock only after the request or acknowledge toggle has passed its two-stage synchronizer, and are held until the toggle returns; except on the first core edge after presetn alone falls, when the cleared request synchronizer makes the core half take the held words of the last access again (design review, row X2)"
+reason = "APB bridge: the held request and response words are taken on the other clock only after the request or acknowledge toggle has passed its two-stage synchronizer, and are held until the toggle returns; presetn resets neither toggle nor the held words. A core reset clears both toggle synchronizers at once: what the core side takes on the first edge after its fall goes into the register file and completion queue, which that reset clears on the next edge, and the pclk side answers the access in flight with PSLVERR on its first edge"
 
 # Ports that the interface fixes or leaves unread (doc/interface.rst, sections
 # Request, Command and AXI4)
