Map cache models
================

The ordering rules of the map cache are checked in two Murphi models before
its RTL is written. The message model follows lookups, map updates and fills
as messages between the cache and the DRAM map table. The pipeline model steps
the lookup pipeline as the plan describes it (section "Lookup pipeline") cycle
by cycle, with every table it reads and writes. Both are checked with rumur, whose
generated C is built with ``-O2 -mcx16``. ``make model`` (or ``make -C model``)
builds and runs every check below and writes its results and logs to
``build/model``. The runs are not part of CI.

Each rule that the models had to add to the plan is listed under "Rules for
the RTL", and each counterexample is written up as a bench test. Each rule that
a counterexample supports is a constant in its model, and the Makefile runs
one variant with that rule switched off, so the check that catches the
counterexample is seen to fail.

Message model
-------------

``model/map_cache_msg.m`` holds one set of one way, and two lines that map to
it, so that a fill or an allocating update evicts the other line. A line holds
two map entries (LPN[0] picks the half), so there are four LPNs. The cache
side has two MSHRs, each with its line, its waiters and one recorded update per
half, two outstanding lookups and write tracking for two map-table writes. A
lookup or map update is handled in one step. A physical address is modelled as
a version number per LPN (0 to 2), which each update raises by one.

The AXI slave is modelled by its channels. An AR is answered with the DRAM
contents at the time the slave reads them, in any order against other reads
and against writes. AW and W travel as one message, and each write is applied
to DRAM and then answered with B. All writes use one AWID, so they are applied
and answered in order. A response that its MSHR or write does not expect fails
an assertion.

The model checks that:

* a hit always returns the latest physical address of its LPN
* a load that waits for a fill returns an address no older than the latest
  update accepted before it
* at most one MSHR holds a line
* once no MSHR is busy and every write is answered, DRAM holds the latest
  address of every LPN
* from every reachable state a state with every load complete and every write
  answered can be reached (a rumur liveness property, so livelock is covered)

It leaves out the pipeline timing, the park buffer, die credits and the way
choice, which the pipeline model covers.

Pipeline model
--------------

``model/map_cache_pipe.m`` fires one rule per core cycle. Stage ``s0`` holds
the op accepted at edge 0, ``s1`` the op that read the bank at edge 1, ``s2``
the op whose compare was registered at edge 2 and ``s3`` the op decided at
edge 3. Edge 4 retires ``s3``. For a load it is the die queue write, since
edges 4 to 6 keep their order, and for a fill or update it is the cache write.
Each cycle one of these may enter at edge 0: a fill, an MSHR waiter's replay,
a parked entry's replay, a map update or a new lookup. The arbitration between
them is free, so the checks hold for any priority the RTL picks. AXI
responses, write completions and die credit returns happen between cycles, at
any time. Within a cycle the model evaluates edge 4 first, so the decision at
edge 3 sees the tables as edge 4 leaves them, as well as the bypassed word. At
most one AR is issued per cycle.

The tables are the tag and data words of one set (two ways, with a valid bit
per half), the single-port bank with its one-entry write slot and the
round-robin pointer, two MSHRs (line, state, two waiters, recorded update per
half, AXI data), two park entries, write tracking for two writes, and one
credit for each of two dies. Two lines map to the set. A physical address is a
version (0 to 2), and its die is (LPN + version) mod 2, so an update can move a
load to the other die.

The model checks that:

* no line is held in two ways (checked after every cache write)
* a load reaches its die queue with an address no older than the latest
  update accepted before it, and never with one that was not yet written
* a die queue is written only with a reserved credit
* at most one MSHR holds a line
* once the pipeline, MSHRs, park buffer and write tracking are empty, the
  cache and DRAM hold the latest address of every LPN, and every credit is
  back
* no read reaches a die queue ahead of a hit to the same die that was parked
  before the read entered edge 0 (order)
* no state is reached from which only idle cycles are possible while work is
  outstanding (deadlock)

Only the stalls and bypasses of the plan are modelled: the bank stall of an op
at edge 1 while a write takes the bank, the bypass of each cache write to the
ops at edges 1 to 3, and the hold of new lookups when no park entry is free.

We had to cut the model to finish within five minutes. It leaves out:

* a second set and the second bank, so the set compare of the bypass, the
  beat that carries both banks' lines and evictions by the round-robin pointer
  are not exercised (with two lines in two ways no valid line is ever
  evicted)
* more than three lookups between two quiet points (the budget is renewed each
  time the model is quiet) and more than two map updates in a run. A second
  run, ``pipe_lookups``, allows five lookups and no updates, which reaches case
  (a) below
* livelock. The deadlock check finds a state in which nothing but an idle
  cycle is possible. A loop of replays that never makes progress is not
  caught. The rumur liveness check was tried and is far too slow at this size
* die queue depth beyond one credit per die (the order mutant runs with two)

Results
-------

These are the figures of one run of ``make -C model`` with eight verifier
threads. A state count is the number of states explored, so for a variant it
is the count up to the counterexample, which varies from run to run because
the threads race. A variant passes when it reports its expected
counterexample.

.. list-table::
   :header-rows: 1

   * - check
     - states
     - time
     - result
   * - ``msg``
     - 8,086,535
     - 105 s
     - pass, liveness included
   * - ``msg_write_ids``
     - 6,761
     - 0 s
     - counterexample 7
   * - ``msg_record_on_hit``
     - 21,740
     - 0 s
     - counterexample 1
   * - ``pipe``
     - 56,821,929
     - 214 s
     - pass
   * - ``pipe_lookups`` (five lookups, no updates)
     - 2,115,721
     - 7 s
     - pass
   * - ``pipe_record_on_hit``
     - 1,629,805
     - 4 s
     - counterexample 1
   * - ``pipe_fill_tag_first``
     - 302,139
     - 1 s
     - counterexample 2
   * - ``pipe_slot_bypass``
     - 10,207,423
     - 26 s
     - counterexample 3
   * - ``pipe_waiter_yields``
     - 333,878
     - 1 s
     - counterexample 4
   * - ``pipe_replay_holds_die``
     - 4,024,947
     - 9 s
     - counterexample 5
   * - ``pipe_reserve_at_entry``
     - 167,743
     - 1 s
     - counterexample 6 (deadlock)
   * - ``pipe_witness_full``
     - 47,280
     - 0 s
     - case (a) reached
   * - ``pipe_witness_merge``
     - 327,251
     - 1 s
     - case (b) reached

Rules for the RTL
-----------------

The models hold these rules, and the specification must state them. Rules 2,
3 and 9 are decisions of the plan that a counterexample shows to be needed.
The others were left open by the plan.

1. An update hits when a way holds its tag, whether or not its own half is
   valid. It then writes its half into that way and sets that half valid. An
   update that finds no tag and no MSHR allocates a way with only its half
   valid.
2. An update that finds an MSHR for its line records its half in that MSHR
   whether it hits or misses. A fill merges the recorded halves over the AXI
   data when it is decided at edge 3 (counterexample 1).
3. A fill chooses the way that already holds its tag before any invalid way
   (counterexample 2).
4. The edge-1 read of a set takes the word held in the write slot for that set
   as well as the bypass of the write at edge 4. A write that waits in the slot
   because the op at edge 1 had already waited is otherwise missed by the next
   op, which stalled while the slot drained (counterexample 3).
5. An MSHR keeps the merged fill word until its last waiter has been issued.
   A waiter's replay carries its physical address from that word (recorded
   updates still win) and does not read the cache again, so the die whose credit
   it reserved at issue cannot change under it.
6. A waiter's replay does not issue while a hit to its die is parked
   (counterexample 4). Parked hits of one die replay oldest first.
7. A parked hit keeps the physical address it translated. Its replay carries
   that address and does not read the cache again.
8. A die counts as having a parked entry from the moment a hit parks until its
   replay has written the die queue, so a lookup that hits that die at edge 3
   while the replay is at edges 0 to 2 parks too (counterexample 5).
9. A park entry is reserved when a lookup is accepted at edge 0, and a new
   lookup waits at the input while no entry is free. If the entry were taken
   only at edge 3 and a full park buffer held the pipeline, the pipeline
   would deadlock (counterexample 6).
10. All map-table writes use one AWID, so the slave applies them in order
    (counterexample 7).
11. A parked miss replays whenever an MSHR is free. If it misses again and its
    line's MSHR still has no room, it parks again.
12. The MSHR is freed when its last waiter's replay is issued.

Order is defined for the bench as follows. A read's translation finishes at
edge 3 of the pass that finds its physical address, and a parked hit keeps the
position of the pass in which it parked. A read may pass a hit to its die only
if that hit parked after the read was accepted at edge 0. A replay whose
credit was reserved at issue may therefore pass a lookup ahead of it that
parks later for lack of that credit.

Counterexamples and bench tests
-------------------------------

Each trace below is the one the verifier printed for the variant named in its
heading, in which one rule above is switched off. LPN numbers are those of the
models (LPN 0 and 1 share a line, and so do LPN 2 and 3). A and B are
physical addresses.

1. ``update_hit_during_fill`` (variants ``pipe_record_on_hit`` and
   ``msg_record_on_hit``)

   #. Update LPN 3 to A. It misses and allocates a way with half 1 valid. Its
      write is answered.
   #. Load LPN 2. It finds the tag with half 0 invalid, allocates an MSHR and
      issues an AR, which returns (LPN 2 old, LPN 3 A).
   #. Update LPN 2 to B before the fill reaches edge 3. It hits the tag.
   #. Without the record, the fill writes the old address over B, and a load
      of LPN 2 accepted after the update returns the old address.

   Bench test: hold R of the line until the update of LPN 2 has been accepted.
   Expected: the load of LPN 2 that follows returns B, and so does a read of
   the map table. The same test with the order of case (b) below (update of
   the other half) must end with B.

2. ``fill_joins_allocated_way`` (variant ``pipe_fill_tag_first``)

   #. Update LPN 3 to A. It allocates way 0 with half 1 valid.
   #. Load LPN 2. It misses, and the fill of line 1 returns.
   #. A fill that prefers an invalid way writes line 1 into way 1 as well.

   Bench test: after an allocating update of one half, load the other half of
   the same line. Expected: one way holds the line with both halves valid,
   and a later update of either half is returned by the next load.

3. ``read_behind_deferred_write`` (variant ``pipe_slot_bypass``)

   #. Three writes reach edge 4 on consecutive cycles: an allocating update
      of LPN 2, the fill of line 0 and an update of LPN 0 to A. Two lookups of
      LPN 0, both accepted after that update, follow them.
   #. The first write takes the bank and the first lookup waits at edge 1.
   #. The fill's write goes to the slot, because that lookup has waited, and
      the lookup reads.
   #. The slot drains the fill into the bank, the second lookup waits, and the
      update of LPN 0 goes to the slot. No lookup is at edges 1 to 3 of that
      set, so none takes the bypass.
   #. The second lookup reads the bank, which does not yet hold the update,
      and returns the old address of LPN 0.

   Bench test: start a miss on LPN 0 and hold its R. Send an update of LPN 2
   that allocates, release R so that the fill follows it, then send an update
   of LPN 0 to A and two lookups of LPN 0 on the next cycles. Sweep the start
   of the lookups over a few cycles. Expected: every lookup returns A.

4. ``waiter_passes_parked_hit`` (variant ``pipe_waiter_yields``)

   #. Die 1 has no credit. A load of LPN 0 hits (die 1) and parks.
   #. The fill for a load of LPN 2 is written. Its waiter maps to die 1.
   #. Die 1 returns one credit, and the waiter issues with it.
   #. The waiter reaches die 1's queue ahead of the parked hit, which
      translated first.

   Bench test: hold die 1's credits at zero, send a hit to die 1, then a miss
   whose address is on die 1, return the AXI data, then return one credit.
   Expected: the parked hit is queued first, then the waiter.

5. ``lookup_passes_replay`` (variant ``pipe_replay_holds_die``, two credits
   per die)

   #. Die 0 has both its credits in use. A load of LPN 0 hits (die 0) and
      parks, and a second load of LPN 0 is accepted behind it.
   #. Die 0 returns a credit, and the parked hit's replay issues with it.
   #. Die 0 returns its second credit. The second load reaches edge 3 while
      the replay is at edge 1. Die 0 has no parked entry left and has a
      credit, so the second load is queued ahead of the replay.

   Bench test: fill die 0's queue, send two hits to die 0 one cycle apart, and
   return one credit in the cycle after the first has parked and a second
   credit one cycle later. Expected: die 0 queues the first hit before the
   second.

6. ``park_full_hold`` (variant ``pipe_reserve_at_entry``, four lookups)

   #. Two hits to die 0, which has no credit, park and fill the park buffer.
   #. A third lookup, accepted without a park entry, reaches edge 3 and holds
      edges 0 to 3 until an entry frees.
   #. Die 0 returns a credit, but the replay of a parked hit can never enter
      edge 0. Nothing moves again.

   Bench test: with one die at zero credits, send more hits to that die than
   there are park entries, then return its credits. Expected: ``req_ready``
   falls when the park buffer is full, and every load reaches the die queue
   once the credits return.

7. ``write_reorder`` (variant ``msg_write_ids``)

   #. Update LPN 3 to A, then to B. Both writes are outstanding.
   #. The slave applies B first and then A, as it may for different AWIDs.
   #. The map table ends with A while the cache holds B.

   Bench test: send two updates of one LPN back to back with a slave that
   reorders writes of different IDs. Expected: both writes carry one AWID, and
   the map table ends with B.

Cases (a) and (b)
-----------------

Case (a) is all MSHRs busy, the park buffer full of misses and the AXI data
returning. The witness run ``pipe_witness_full`` reaches it (the witness
invariant fails as intended), and ``pipe_lookups`` finds no deadlock from any
state, this one included. More misses cannot be in flight at that point,
because each accepted lookup holds a park entry, so new lookups wait at the
input. We found no hang.

Case (b) is an update of LPN 0 to A that misses and allocates half 0, its
write answered, a load of LPN 1 whose fill returns A for half 0, and an update
of LPN 0 to B that hits half 0 before the fill. The witness run
``pipe_witness_merge`` reaches the state with the fill data (A) under the
recorded update (B), and the main runs of both models end every such trace
with B in the cache and in DRAM. With rule 2 switched off both models fail
(counterexample 1).
