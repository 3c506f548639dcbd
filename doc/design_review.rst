Design review
=============

The plan was reviewed against the requirements before design work began, and again
later from the plan alone. Each row gives the failing case that was shown, its
severity, the fix now in the specification (or the reason for none), and the test or
run that covers it. A bench run is named by its plusargs (``test=NAME``).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - An update reads set 5 and hits way 2; a fill of another line takes way 2 the next cycle outside the pipeline; the update then writes its merged word into way 2, which now holds the new tag with the old line's addresses.
     - serious
     - Fills are pipeline operations with one write slot and one bypass.
     - bench ``test=mapcache`` (an update of a cached line 0 to 5 cycles after the fill of another line of its set); ``test=cache_order`` (counterexamples 2 and 3); the pipeline model
   * - R2
     - A miss sends its AR at cycle 20; an update of the same entry misses at cycle 40 and goes out only as an AXI write; the read, unordered against the write, brings the old address.
     - serious
     - Updates that match an MSHR are recorded there and merged over the fill; no read of a beat is issued while a write of it is unanswered.
     - the message model; bench ``test=mapcache`` with the AXI model answering the read before taking the write; ``test=cache_order`` (counterexample 1, the read answered with the data from before the update)
   * - R3
     - The receive packer has no tag or length, and a one-beat status read shifts every later codeword word by 16 bits.
     - serious
     - A core-side grant-order FIFO tags words and finds status words; every data-out, status reads too, is a whole number of 64-bit words.
     - bench ``test=flash`` (status read between two codewords on one channel)
   * - R4
     - Die timers start at the grant; a read granted behind a 2.56 us data-out waits in the FIFO while its timer runs, so its data-out starts on a busy die.
     - serious
     - A txclk-to-core event FIFO starts the timers from the issue events.
     - bench ``test=flash`` (read granted during another die's data-out) and ``test=workload`` (array reads granted during 2048-beat data-outs on every channel), the flash model flagging any access to a busy die
   * - R5
     - One lookup per cycle cannot show in a sustained window, since the queues hold 768 reads and the channels drain 1.4 per 1000 cycles, and one full die held the whole pipeline.
     - serious
     - An 8-entry park buffer lets later lookups pass; the figure is measured in a burst of hits from empty queues while all four channels stream.
     - bench ``test=workload`` (both FIGURE lines); ``test=mapcache`` (``RQ_DEPTH`` + 2 hits to one die, then 30 hits to others that must pass them); ``test=park``
   * - R6
     - Seven stages took all seven cycles of the hit rule, so one fill bubble or hold broke it.
     - serious
     - The pin register drives the SRAM address, which frees one cycle for one write bubble. The rule holds for hits whose die has a credit.
     - bench latency check on every hit (see the verification document for what the ports can show)
   * - R7
     - A txclk reset alone returns the read pointer to 0 while the core write pointer stays at 5, and five operations, an erase among them, run again.
     - serious
     - Either side's reset resets both sides of a crossing, and both hold valid and ready low until both are out of reset.
     - bench ``test=reset_tx`` and ``test=reset_rx`` (each reset alone, and swept over eight core cycles of a transfer); ``test=reset_min``
   * - R8
     - Synchronous reset needs clock edges that closed gates withhold, so a slot behind a closed gate keeps a stale program through reset.
     - serious
     - Each domain's synchronized reset is ORed into its gate enables; the minimum reset length counts the gated edges.
     - sign-off gate simulation from random and all-ones starts; the four-state reset simulation
   * - R9
     - A root gate's clock leads the registers by about 500 ps, so a request arriving 410 ps after the edge cannot open it in time, and a read sent to an idle partition is lost.
     - serious
     - Port and boundary input registers and the gate-enable logic are ungated; roots stay open while work is outstanding.
     - bench ``test=stall_idle`` (a hit, a program with its data, a miss with its AXI response and a map update to each partition after 200 idle cycles)
   * - R10
     - After a core reset a die still erasing is taken as idle and gets a read; after a txclk reset mid data-in, a program that never ran completes as passed.
     - serious
     - Every die is unknown and polled before any grant, and in-flight operations complete as aborted.
     - bench ``test=reset_core`` (a die erasing and a die suspended through a core reset) and ``test=reset_tx`` (aborted programs, a die suspended through a transmit reset); the flash model rejects commands to a busy die and programs to a suspended one; completion status checked
   * - R11
     - Ready rises at release with the map base at 0 and tags left from before the reset, and random tags at power-up give false hits.
     - serious
     - The invalidate sweep after every core reset, readies held low until software sets ``ENABLE``, a sticky reset status raising ``apb_irq``, the AXI side reset with ``core_rst_n``.
     - bench ``test=reset_core`` (APB during the reset, requests, commands and data offered from the last cycle of the reset), ``test=reset_apb`` (access in the first ``pclk`` cycle after ``presetn``), ``test=reset_tx`` (a read in the first cycle after the release); gate simulation from random starts
   * - R12
     - The forwarded clock through a bare gate leads the data by more than 62 ps at SS (118 ps clock-to-output against 56 ps through the gate).
     - serious
     - About 70 ps of buffering after the gate on the launch flops' leaf net.
     - the tx-skew script on the routed layout at SS and FF; sign-off's output budgets
   * - R13
     - The receive window left out setup and OCV.
     - minor
     - The usable window is about -175 to +100 ps of data delay minus clock insertion; we centre near -40 ps.
     - the rx-spread script; sign-off's input budgets
   * - R14
     - The die estimate ignored core margins.
     - minor
     - The die is about 370 x 229 um with its margins; the north strip holds the SRAMs, their halos and a register row on each side.
     - the floorplan check in CI; the utilization script
   * - R15
     - One slow channel's programs hold the program stream for all four.
     - minor
     - The specification states the stream rate; program work is granted at least once in every ``PROG_EVERY`` grants.
     - bench ``test=flash`` (programs on two channels under a steady read load on one)
   * - R16
     - Half of each AXI map read is dropped, since a 128-bit beat holds both banks' lines of a set.
     - minor
     - Left as it is: only the missed bank's line is filled, and the interface says so.
     - bench ``test=mapcache`` (a scan of 32 LPNs costs 16 AXI reads, and the reference model's ``conflict.hex``)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A decoder that holds ``dec_ready`` low for 1 us during a 512-word codeword lets 200 words arrive at a partition that holds far fewer; words are lost and later codewords are shifted under wrong tags.
     - serious
     - The sequencer requests a word only when the codeword FIFO has room for it, counting every word requested and not yet popped.
     - bench ``test=stall_idle`` (``dec_ready`` low for 2 us during four 128-word codewords)
   * - S2
     - A load translated to page X waits behind 20 reads; software remaps its LPN and erases X's block; the erase is granted first and the load reads an erased page.
     - serious
     - An erase waits in the command router for earlier updates and translated loads of its die, and in the partition for the reads queued ahead of it.
     - bench ``test=flash`` (loads of a page, a map update of its LPN and an erase of its block)
   * - S3
     - With all MSHRs busy and the park buffer full, one more miss holds the pipeline, and the fills that would free an MSHR cannot pass it.
     - serious
     - Each new lookup reserves a park entry at the input; fills, updates and replays always advance; waiters replay only with a die credit.
     - bench ``test=park`` and ``test=cache_order`` (counterexample 6); the pipeline model
   * - S4
     - An update of LPN 0 to B hits half 0 while a fill of the line (fetched for LPN 1) is outstanding; the fill writes the older A over B.
     - serious
     - Every update that matches an MSHR, hit or miss, is recorded there and merged into the fill.
     - bench ``test=mapcache`` (update before the fill, three delays) and ``test=cache_order`` (counterexample 1 in both orders); the pipeline model
   * - S5
     - After a txclk reset in the middle of a program's data, the rest of its page is taken as the start of the next program's page.
     - serious
     - The reset aborts every program whose data had begun to arrive, and the partition drops the rest of that page up to ``pd_last``.
     - bench ``test=reset_tx`` (the reset swept over eight core cycles after the first program-data beat, then the next program read back)
   * - S6
     - An rclk reset alone leaves the grant-order FIFO expecting the rest of the interrupted codeword, so every later codeword is misaligned.
     - serious
     - The interrupted read ends with one word of status 1, the grant-order FIFO and packer are cleared, and the sequencer's counts restart.
     - bench ``test=reset_rx`` (a reset in mid-codeword and swept around a codeword's end, later codewords checked)

Review of the request-port change
---------------------------------

The change that takes ``req_ready`` from a flop, with a one-entry skid register at
the request pins, was reviewed from the requirements and the changed
specification and interface documents alone.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - A hit load is taken at the pins at edge n while a fill holds edge 0, waits in the skid entry behind three map updates, and reaches its die queue at n + 10. The 7-cycle rule holds only from the internal accepting edge, which no port shows.
     - serious
     - Fixed in ECO 1. ``req_ready`` promises the next edge 0 to the port: it is 1 only when edge 0 will be free, no cache write will be pending and no other operation waited while it was 1, and other operations take edge 0 only on the edges it leaves. The skid entry is removed, so the handshake edge is the accepting edge, and a write register that is empty on that edge limits the hit to one write bubble (specification, section Lookup pipeline).
     - bench ``test=latency`` times each hit from the handshake, beside fills, updates and an update 0 to 7 cycles ahead (fails on 1.0, passes on ECO 1); the map-cache unit bench (``tests/unit/lookup/run.sh``) fails on 1.0 (hits with a credit up to 3,748 cycles from the handshake) and passes on ECO 1 (worst 7); verification document, section Functional ECO 1
   * - P2
     - Eight map updates take every write-tracking entry, and the ninth waits for a write response. Every request waits behind it, so a steady stream of updates at the write-through rate holds lookups near zero.
     - serious
     - Fixed in ECO 1. A map update is accepted on the edge that takes it into edge 0, which the command port shows (P3), so an update that waits for a write entry orders no load and holds back none. It holds back only the commands behind it, which are taken in order.
     - bench ``test=workload``, ``lookups_under_updates_per_kcycle`` at least 500 with map updates streaming (specification, section Throughput); fails on 1.0, passes on ECO 1
   * - P3
     - An update taken behind an erase that waits in the command router is not offered, so a hit load of its LPN accepted nine cycles later gets the old PA, while the ordering table counts eight cycles from the command.
     - moderate
     - Fixed in ECO 1 with an accepting edge that the port shows: ``cmd_ready`` is 0 for a cycle after each command and while a map update is in the router, so an update is accepted by the last edge before ``cmd_ready`` is 1 again while ``ENABLE`` is 1, and the ordering rows count from that edge. An update accepted while ``ENABLE`` is 0 is written through as usual, with no edge of the port showing its acceptance; no load can be taken then.
     - bench ``test=cache_order``, an update behind an erase held for a slot and loads of its LPN after ``cmd_ready`` is 1 again; fails on 1.0, passes on ECO 1
   * - P4
     - ``CTRL.ENABLE`` is cleared while a request sits in the skid entry; whether it drains, and when software may change ``MAP_BASE``, is not stated.
     - moderate
     - The RTL drains the skid entry whatever ``ENABLE`` says, since ``ENABLE`` only gates the readies. The interface (section APB) and the specification (section APB block) now say so, and that ``MAP_BASE`` is written only between a core reset and the write that sets ``ENABLE``, because map-table addresses are added from it in two parts.
     - documents only; no bench step clears ``ENABLE`` in mid-traffic or writes ``MAP_BASE`` after traffic has begun
   * - P5
     - A decoder that waits for ``dec_valid`` before it raises ``dec_ready`` would never see a word if the output stage loaded only on ``dec_ready``.
     - serious
     - No fault in the RTL: with ``dec_valid`` at 0 the stage's "stay" case equals its "leave" case (``rtl/top/ftl_cw_merge.sv``), so the stage loads whatever ``dec_ready`` is. The interface now states that ``dec_valid`` never waits for ``dec_ready``.
     - bench ``test=stall_idle`` (``dec_ready`` low while words are waiting)
   * - P6
     - A load in the skid entry behind an update, which then parks and replays after a second update of its LPN, gets the second PA, while the new row says it gets the first.
     - moderate
     - The interface's Ordering table has a row for loads that miss or park: such a load gets the PA of its LPN at its last lookup, which is the PA that the other rows give or that of any later update taken before the first word of its codeword. The rows that gave such loads the new PA point to it.
     - the bench accepts either PA for a load that misses or parks (verification document, What the bench does not check)
   * - P7
     - Wording: "``req_ready`` falls for one cycle", "accepted" still meaning the handshake in places, scan ports said to have a register at the pin, ``axi_awid[3]`` listed as from a flop although constant.
     - minor
     - Fixed in both documents. ``axi_araddr[3:0]`` and ``axi_awaddr[1:0]``, constant in the same way, are listed with ``axi_awid[3]``.
     - documents only

Review of the arbiter change
----------------------------

The change that grants program work oldest first across dies, from a second age
matrix, had a review of its own. The rows give its findings and what the arbiter of
a292ec9 and the bench of 9f8c539 do about them. Row A3 stayed open there and is
fixed in ECO 1.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - A1
     - Die A is idle with an erase ready and reads of A keep arriving. A's read wins, A is busy in the next cycle, no die is idle with program work ready, and the count restarts, so it is 0 again at A's next decision. The erase, or a program and every later program of the channel, waits without bound.
     - high
     - Program work waits from its turn on, whatever its die does. The count restarts only when the oldest waiting work (the front, registered) is granted, or when nothing waits. Once due, the front's die takes no array read or suspend.
     - bench ``test=flash`` (an erase of die 5 of channel 0 with 48 reads of die 5 behind it) and the oldest-work check; the arbiter of b8dff29 fails it (``oldest_work_starves``)
   * - A2
     - ``PROG_EVERY`` = 8, die A suspended with reads streaming in, dies B to H programming. The count runs out while A reads, the due grant goes to B's program or C's status read and restarts the count, and A's next read beats its resume, for ever.
     - high
     - As A1: only a grant of the front restarts the count, and the front's die takes no read once the count has run out, so its resume wins its next decision.
     - bench ``test=stall_idle`` (die 3 of channel 1 suspended under 20 of its own reads while 40 younger erases of dies 1 and 2 arrive, ``PROG_EVERY`` = 4); the arbiter of b8dff29 fails it (``oldest_work_starves``, 12 array reads of die 3 while its resume waits), and ``test=flash``'s earlier step passes on both
   * - A3
     - Stamps 0, 400 and 800 (mod 1024) each rank older than the next, and no read wins; stamps 1024 apart compare equal, and both win. The same for command stamps.
     - high
     - Fixed in ECO 1. Each front carries the number of wraps of its channel's arrival count since it arrived, capped at two and kept as per-die counts in the read queues and slots, and both matrices rank by wraps and then by plain stamp. The ranks are a total order, so every decision has exactly one oldest, and a read or program work held over a whole turn of stamps still goes ahead of every younger request. Only two fronts that both have two wraps may be ordered either way. The decision loop gains no term: the wrap counts are registered beside the stamps before the pairwise compare. The front's lowest-die fallback stays as a guard, with the assertions.
     - bench ``test=stall_idle``: a read of die 2 of channel 0 held behind a long erase and a long program (``SUSPEND_MAX`` = 0) while the other seven dies take 1,100 reads, and a program of die 5 of channel 1 held while 420 later commands arrive (verification document, section Functional ECO 1 arbiter). Both fail on the 1.0 partition RTL ("channel 0: array read of die 4 (arrival 1128) at 73816.0 ns ahead of the older held read of die 2 (arrival 203)", 15 younger reads ahead of the held ones; "channel 1: erase of die 3 at 112022.0 ns was the first program work after the polls, ahead of the older program of die 5") and pass on ECO 1 ("held reads: ... 0 younger reads granted ahead of them", "8 array reads up to the first data-out, 0 of them out of age order; the held read had waited for 1115 later reads", "held program: 420 later commands, ... 0 younger operations ahead of it"). The held-reads step also fails with the two mutants of the wrap logic that sign-off drew (a per-die wrap count that drops on the wrong pop, the wrap compare of dies 2 and 6 inverted)
   * - A4
     - Only die A is active, suspended, with ``PROG_EVERY`` = 2. Its resume cannot be granted while A reads; if program work that is due blocks reads, nothing is granted.
     - medium
     - When program work is due and none is ready, the oldest ready read is granted and the count holds (specification, section Arbiter).
     - bench ``test=stall_idle`` (one active die a channel at ``PROG_EVERY`` = 2, a long program of die 5 under reads of die 5 alone: each suspend lets an array read through before the resume). No failing run on a bad arbiter was made for it
   * - A5
     - ``PROG_EVERY`` 0 underflows ``PROG_EVERY`` - 1 and 1 starves reads.
     - medium
     - Writes below 2 are taken as 2, as the register block already did; the register table of the interface document says so.
     - bench ``test=stall_idle`` (writes of 0 and 1 to ``PROG_EVERY`` read back 2). No failing run on a bad register block was made for it
   * - A6
     - The specification counts read-class or urgent grants and the interface read grants; neither says what a reset does to the count, and a status read repeated after a receive reset has no class.
     - medium
     - One text in the specification (section Arbiter), which the interface's Ordering table follows: the count counts every grant that is not program work, a core reset clears it and the front, a transmit or receive reset alone leaves them, a repeated status read of a program or erase is program work with its age, a repeated poll is urgent.
     - documents only
   * - A7
     - Readiness depends on internal latencies, so the bench cannot check the stated order exactly from the ports.
     - medium
     - The specification adds the case that the front's block makes free. Bounds from bus events to readiness are not stated.
     - open; the bench's own margins (verification document, Port checks) stand in

Review of ECO 1
---------------

The changed specification of ECO 1 was reviewed from the requirements and that
specification alone. The rows give its findings on the request and command ports,
the write slot, the park buffer and the arbiter's ages, and what the RTL and bench
patches of ECO 1 do about them.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Fills of bank 0 enter edge 0 at edges E - 3 and E - 2, a map update of bank 0 at E - 1 and a lookup of bank 0 at E. The first fill writes while the lookup waits, the lookup then goes and the second fill takes the write register, and in the next cycle that fill and the update both need the bank. "The write waits one cycle" leaves the update nowhere, and a lost update leaves a stale PA in the cache. A request taken when a reservation frees meets the same case.
     - serious
     - No fault in the RTL. The edge-4 register and the bank's write register form a two-entry queue, written oldest first: the older write is done and the newer one moves into the write register, so no write is lost. A write is done at most two cycles after it reaches edge 4, the bypass covers both places, and the write rule of ``req_ready`` counts both, so a request from the port still meets at most one bubble. The specification (section Lookup pipeline, Write slot) now describes the queue, with this trace as its example.
     - map-cache unit bench: map updates and loads of two sets of bank 0 on back-to-back edges under parked-hit pressure, each LPN read back afterwards; over the whole run 74 cycles owe two writes to one bank, 7 of them right after a waiting lookup went first (3 with a request from the port), and the bench fails if none does. A variant of the RTL that drops the newer write fails it (3 loads with a PA never held)
   * - R2
     - ``req_ready`` was formed before the core reset reached the lookup's reset register, so it is 1 in the first cycle of reset, and a request taken on the second edge is cleared by that edge. ``cmd_ready`` and ``pd_ready`` do the same. An update taken before the reset and not yet accepted is dropped, and ``cmd_ready`` rising after the reset looks like its acceptance.
     - serious
     - Fixed in ECO 1. The ready registers reset synchronously (no ASAP7 scan flop has an asynchronous reset) and saw the reset only through their units' reset registers, one edge late. ``ENABLE`` now reaches the three ready registers through an AND with the synchronized core reset, which asserts at once, so every ready is 0 from the first edge after ``core_rst_n`` falls. A transfer on that first edge is accepted before its unit is in reset, which then discards it with the rest. The change is one gate and no register, and ``req_ready`` stays a register output. The interface (sections Command port and Resets) and the specification say that a core reset discards an update not yet accepted and that ``cmd_ready`` rising after it marks no acceptance.
     - bench ``test=reset_core``: a core reset from idle with every ready at 1, a load offered before the fall and a load, a map update and program data after the first edge; and in every run the bench holds the three readies to 0 from the second edge of each core reset. Fails on 1.0 and on the ECO 1 patches before this fix (readies at 1 after the first edge, transfers taken on the second), passes on ECO 1
   * - R3
     - The program-work matrix is said to register its fronts before the compare and also to change at the same edge as the slots' readiness. At edge E die 2's status read completes the slot stamped 10, and its next slot is an erase stamped 200. Die 5's erase stamped 100 is ready and no read is. If the matrix still ranked die 2 by stamp 10 in the cycle after E, die 2's erase would go ahead of the older one, and program work has no free cycles.
     - moderate
     - No fault in the RTL; the text was unclear. The slots give the matrix the front that a die will have after each edge, so the front register takes die 2's new front at E and the registered compare ranks it from E + 1. The slots' readiness flops also follow the slot state one edge late, so die 2 requests no program work in the cycle after E, and its erase is ready from E + 1, ranked by stamp 200, and die 5 goes first. The specification (section Arbiter) now gives the two register stages of each matrix, when each front register takes a new front, and that program work has no free cycles. The interface's Ordering table says the same.
     - read from the RTL (the slots' next front and their readiness flops). Bench ``test=stall_idle``: in the held-program step a program and 12 younger erases become ready in one decision after the polls of a transmit reset, and the program must be the first program work on the bus; fails on 1.0, passes on ECO 1. The trace itself, a front change beside older waiting work, is not driven
   * - R4
     - The edge that counts as a wrap, and whether the transfer on that edge counts, are not defined. Die 2's queue is empty and the read stamped 1023 arrives at edge W, where the count rolls over. Counted after the wrap it ranks (0 wraps, 1023), behind die 3's later read (0, 5); counted before it ranks (1, 1023), oldest of all. Two designs that follow the text can grant in different orders.
     - moderate
     - No fault in the RTL; the text was incomplete. A wrap is the edge that takes the read stamped 1023 (the command stamped 255), and every read in the partition after that edge has seen it: the queued reads, the read taken on that edge, which the occupancy moved into the first count includes, and the read in flight, also a head popped on that edge, which leaves the counts and takes one more wrap. So die 2's read ranks (1, 1023) from W and goes ahead of die 3's read once its new head has passed its two free cycles. The slots count commands the same way. The specification (section Arbiter) and the interface's Ordering table now state the wrap edge, and state the free order between two fronts that both have two wraps (each has waited while at least a whole turn of later requests arrived).
     - bench ``test=stall_idle``: the held-reads step's order after the polls, where a held read that has seen a wrap must leave first (see row A3). An arrival and a departure exactly on the wrap edge are not driven, since the bench does not see the partition's arrival count
   * - R5
     - The fill example is wrong. A fill costs the request port two edges, its own (F) and F + 4 through the write rule, and the request taken at F + 3 takes 7 cycles. A fill whose edge is held by a request that meets a write bubble waits two edges more, since the last rule of ``req_ready`` looks only at cycles in which ``req_ready`` was 1.
     - minor
     - No fault in the RTL; the example was wrong. The specification (section Lookup pipeline) gives the two edges, the 7-cycle request and the held edge, and words the last rule as the RTL forms it. The rule is kept as it is: a request holds edge 0 for at most one extra cycle, so neither side waits without bound.
     - map-cache unit bench, which prints the longest wait of a fill for edge 0 (5 cycles); bench ``test=latency`` (hits beside fills and updates within one bubble)
   * - R6
     - MSHR waiter W issues at t and reserves the last credit of die 3. Hit H of die 3, accepted at t - 1, finds no credit at edge 3 and parks, and W, which holds no park reservation, would park at edge 3 because its die already has a parked entry.
     - moderate
     - No fault in the RTL: the case cannot arise, and a waiter never parks. A waiter is offered only while no hit of its die is parked and its die keeps a credit for every lookup ahead of it that holds none, and four more for the two registered cycles before it issues, so W never takes the last credit and H finds one. At edge 3 a waiter's replay is outside the park rules: it leaves with its credit, or goes back among the waiters if its line now translates to another die. A park replay that carries a credit is outside them too. The specification (sections Park buffer and Miss unit) now says so.
     - map-cache unit bench, which checks at edge 3 that no MSHR waiter parks, over every step including random traffic under credit pressure. The trace itself was not driven, since the offer rule keeps it from arising
   * - R7
     - The terms of ``req_ready`` that depend on events at the setting edge are undefined: whether the park count takes the request taken on that edge and the reservations released on it, and whether an update at edge 3 that matches an MSHR and misses, and so writes nothing, counts as a pending write.
     - minor
     - No fault in the RTL. The specification (section Lookup pipeline) gives each term for the cycle right after the setting edge, as the RTL forms it: the count takes every request up to and including the setting edge and none of the lookups that left edge 3 before it, and every fill or update that leaves edge 3 on the setting edge counts as a write, also one that writes nothing.
     - bench ``test=latency`` and the map-cache unit bench (hits timed from the handshake); the RTL asserts that edge 0 is free on every edge at which ``req_ready`` is 1
   * - R8
     - "A request taken before an update of its LPN gets the old PA if it hits" is false for a parked hit, which replays after the update and can get the new PA.
     - minor
     - No fault in the RTL. The specification (section Lookup pipeline, Input order) now says "if it hits and does not park", and that a load that parks or misses may get the old PA, the new one or a later one, as the interface's Ordering table already did.
     - the bench accepts either PA for a load that misses or parks (verification document, What the bench does not check); the map-cache unit bench checks every load against the values of its LPN since its acceptance
   * - R9
     - The update throughput run does not say what state it starts from. If its hits followed the burst that fills every die queue, they would park and the rate would be flash-bound, so the check of at least 500 would fail on a correct design.
     - minor
     - No fault in the bench: the phase starts after every load of the burst has delivered its codeword, so each die has all 28 credits and the channels are idle, and it sends eight hits a die to LPNs that are already cached. The specification (section Throughput) now says so.
     - bench ``test=workload``, ``lookups_under_updates_per_kcycle`` 741.3 against at least 500

Found while building ECO 1
--------------------------

These came up while the ECO's RTL, bench and layout were made, not from a
review. F1, F2 and the second half of F4 are fixed in release 1.1 (section
Functional fixes of release 1.1); the rest are open unless the row says
otherwise.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - The command router holds an erase at its queue head until its die's load-pending flag has been clear for 3 cycles, and every load of that die sets the flag, not only loads taken before the erase. Under a steady load of one die its loads keep parking, the flag never clears, and since the router takes commands in order every later command of all four channels waits behind the erase. In 1.0 and in ECO 1.
     - serious
     - Fixed in release 1.1 by load epochs (row X4).
     - bench ``test=cache_order`` (``erase_behind_steady_loads``)
   * - F2
     - ``axi_rready`` and ``axi_bready`` are 1 in the first cycle of a core reset, the same class as R2, so a response offered on that edge is taken while the units behind them reset.
     - moderate
     - Fixed in release 1.1 with the valids (row X6): both readies take the synchronized core reset.
     - bench ``test=reset_core`` (``valids_low_from_first_reset_edge``)
   * - F3
     - The ready registers reset synchronously, since no scan flop of the kit has an asynchronous reset, so each port can still take one transfer on the first edge after ``core_rst_n`` falls. That transfer is discarded.
     - minor
     - Stated in the interface document (section Resets).
     - bench ``test=reset_core`` (``handshake_in_reset_first_cycle``)
   * - F4
     - An MSHR waiter whose line is evicted again and again before it replays, or whose die keeps a hit parked, replays only while no hit of its die is parked, so a steady stream of hits to that die could hold it back without bound.
     - moderate
     - The wait behind parked hits of its die is bounded in release 1.1 (row X5). Open: the waiter whose line is evicted again and again has no bound and no bench step.
     - bench ``test=cache_order`` (``miss_behind_steady_hits``); the map-cache unit bench checks that no waiter parks
   * - F5
     - When no request arrives, fills, updates and replays take edge 0 only on every other edge, since ``req_ready`` is 1 and promises the next edge to the port.
     - minor
     - None: a throughput cost of the predictive ``req_ready``, not a fault. The specification (section Lookup pipeline) gives the sharing rule.
     - map-cache unit bench (longest fill wait 5 cycles)
   * - F6
     - When a decision finds no oldest request, the arbiter still loads a resume of die 0. Only a wrong order (a mutant) leads there, and only the flash model stops the run.
     - minor
     - Open: no assertion in the arbiter.
     - the flash model's check of resumes

Functional fixes of release 1.1
-------------------------------

Faults of the ECO 1 RTL on legal input at the pins, found after the review above.
Each is fixed in the ECO's top RTL patch and laid out with the rest of ECO 1, and
each has a bench step in the ECO's bench patch that drives only the pins, fails on
the top patch before the fix (``eco/eco1-before-fixes``) and passes with it
(verification document, section Functional fixes of release 1.1).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - X1
     - ``cmd_ready`` rose while a map update still waited in the command router, when the router's read index had wrapped past the update's entry: the occupancy offset of each entry was taken three bits wide, so an entry below the read index counted as empty. A load accepted after ``cmd_ready`` rose got the old PA.
     - serious
     - The offset is taken modulo the queue depth before it is compared. No other queue of the design forms an offset so.
     - bench ``test=cache_order`` (``update_behind_wrapped_router``)
   * - X2
     - ``presetn`` alone made the last APB access again in the core domain: the core half's request synchronizer cleared at once while its acknowledge toggle cleared on the next edge, so the two differed for a cycle and the held access was made. A repeated ``CPL_POP`` lost a completion; a repeated write of ones to ``STATUS`` cleared error flags.
     - serious
     - The core half of the bridge takes only the core reset; ``presetn`` resets the ``pclk`` side's waiting flag alone, and a new access waits until an access started before ``presetn`` has been made (once). The top's crossing exception and the functional constraints' reset-arc comment say what holds for this bridge.
     - bench ``test=reset_apb`` (``presetn_after_last_access``)
   * - X3
     - An erase passed an earlier load that waited for its map entry (an MSHR waiter, or parked for lack of an MSHR): the hold saw only translated loads, and the load then read the erased page.
     - serious
     - The hold counts loads not yet translated too, by load epoch (row X4).
     - bench ``test=cache_order`` (``erase_behind_waiting_load``, both cases)
   * - X4
     - An erase behind a steady load of its die held every later command (F1).
     - serious
     - Every load carries a one-bit load epoch; the head erase flips it once no load of the other epoch is left and waits only for loads of the old epoch that are translated to its die or not translated. Loads after the flip never hold it.
     - bench ``test=cache_order`` (``erase_behind_steady_loads``)
   * - X5
     - A load that missed waited without bound while hits of its die kept one parked (F4).
     - serious
     - One such waiter at a time is marked, found by a turn pointer, and ``req_ready`` stays 0 until it has replayed, so the parked hits of its die leave and it replays. The specification (section Miss unit) gives the bound.
     - bench ``test=cache_order`` (``miss_behind_steady_hits``)
   * - X6
     - ``axi_arvalid``, ``axi_awvalid``, ``axi_wvalid`` and ``dec_valid`` (and ``axi_rready`` and ``axi_bready``, F2) stayed 1 up to the second ``core_clk`` edge after ``core_rst_n`` fell, since their registers took the units' reset registers.
     - moderate
     - These registers take the synchronized core reset itself, as the input readies do.
     - bench ``test=reset_core`` (``valids_low_from_first_reset_edge``)
   * - X7
     - The top bench allowed one ``presetn`` to lose two completions: the pulse and the completion poller each counted the loss of a ``CPL_POP`` in flight, and the drain deleted the programs and erases left unchecked.
     - serious (bench)
     - The loss is counted once, only for a ``CPL_POP`` read on the bus when ``presetn`` falls, and every program or erase left after the drain is checked against that count and named. Release 1.0's bench keeps the old accounting (verification document).
     - bench ``test=reset_apb``, whose presetn step fails on the ECO 1 RTL without X2's fix

