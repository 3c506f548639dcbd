Specification
=============

Mimulus-FTL is the flash translation and media scheduler quad of a CXL flash-memory
expander. The expander has four quads for sixteen flash channels, and this block is
one quad: a shared top, ``ftl_quad``, and four copies of the hardened channel
partition ``ftl_channel``. The top turns each 4 KiB logical page of a read request
into a physical address through a map cache, and each partition schedules eight dies
of one ONFI NV-DDR3 channel and moves their data through a source-synchronous PHY.
It is built on ASAP7 at 1.1 GHz, signed off at SS (0.63 V, 100 C) for setup and at
SS and FF for hold.

The ports and what is seen at them are in the interface document. This document
describes how the block works inside, the decisions behind it, and the budgets that
the layout must meet.

Levels and units
----------------

.. list-table::
   :header-rows: 1

   * - level
     - unit
     - clock
     - module
   * - top
     - request slice
     - core
     - ``ftl_req_slice``
   * - top
     - lookup pipeline with park buffer and map-cache SRAMs
     - core
     - ``ftl_lookup``, ``ftl_park``, ``ftl_map_bank``
   * - top
     - miss unit (16 MSHRs, AXI4 read)
     - core
     - ``ftl_miss``
   * - top
     - write-through unit (AXI4 write, write tracking)
     - core
     - ``ftl_wthru``
   * - top
     - command router
     - core
     - ``ftl_cmd_router``
   * - top
     - program-data router
     - core
     - ``ftl_pd_router``
   * - top
     - codeword merge
     - core
     - ``ftl_cw_merge``
   * - top
     - APB block, bridge, completion queue
     - pclk, core
     - ``ftl_apb``, ``ftl_apb_bridge``, ``ftl_regs``, ``ftl_cpl_queue``
   * - top
     - clock and reset control
     - all
     - ``ftl_clkrst``
   * - partition
     - read queues
     - core
     - ``ch_read_queue``
   * - partition
     - program/erase slots
     - core
     - ``ch_slots``
   * - partition
     - die state, timers, suspend and resume
     - core
     - ``ch_die_ctrl``
   * - partition
     - die arbiter and age matrix
     - core
     - ``ch_arbiter``, ``ch_age_matrix``
   * - partition
     - operation, event, program-data and codeword FIFOs
     - crossing
     - ``ch_async_fifo`` (one module, four instances)
   * - partition
     - grant-order FIFO and codeword tagging
     - core
     - ``ch_cw_tagger``
   * - partition
     - completion path
     - core
     - ``ch_cpl``
   * - partition
     - ONFI sequencer
     - txclk
     - ``ch_sequencer``
   * - partition
     - transmit launch and forwarded clock
     - txclk
     - ``ch_tx_launch``
   * - partition
     - receive capture and packer
     - rclk
     - ``ch_rx_capture``
   * - both
     - SRAM, clock-gate and synchronizer wrappers
     - any
     - ``ftl_sram_tag``, ``ftl_sram_data``, ``ftl_clock_gate``, ``ftl_sync``, ``ftl_reset_sync``

Module names are fixed here so that the floorplan, constraints and sign-off can find
instances by query. Every module is in its own file under ``rtl/``.

Map cache
---------

The logical page number (LPN) is ``req_addr[45:12]``. ``LPN[0]`` picks the half of a
64-bit data word, ``LPN[1]`` the bank, ``LPN[9:2]`` the set, and ``LPN[33:10]`` is the
24-bit tag. Each bank has four ways, and each way one ``fakeram7_256x34`` tag SRAM and
one ``fakeram_256x64`` data SRAM, eight of each in the quad.

.. list-table:: Tag word (34 bits)
   :header-rows: 1

   * - bits
     - field
   * - 23:0
     - tag ``LPN[33:10]``
   * - 24
     - half 0 valid
   * - 25
     - half 1 valid
   * - 26
     - even parity over bits 25:0
   * - 33:27
     - 0

A data word holds the PA of half 0 in bits 31:0 and of half 1 in bits 63:32. A
way hits when its tag matches and the half's valid bit is set. A tag match with the
half invalid is a "half miss": the line stays in its way, and the fill fetches
both halves. Parity is written and checked; a parity error on a tag read makes the
way miss (it is refetched), since the cache holds only copies of DRAM.

The cache is written through, so eviction is silent. Replacement prefers the way
already holding the tag, then an invalid way (both halves invalid), then the bank's
round-robin pointer, which advances on every fill or allocation in that bank.

The fakeram macros OR a write into the old contents in their simulation model, but
the sign-off models correct this; the RTL always writes whole words.

Lookup pipeline
---------------

A load that hits, and whose die has a credit, reaches its die queue within 7 core
cycles of the edge that accepts it. The pipeline takes 6, which leaves one cycle for
one SRAM write bubble.

A request is accepted on the edge that takes it at the port, where ``req_valid`` and
``req_ready`` are both 1, and that edge writes it into the pin register (edge 0
below). ``req_ready`` is a register that promises the next edge to the port. We
call the edge that loads it the setting edge. ``req_ready`` is 1 in the cycle right
after the setting edge only when all of these hold:

- the invalidate sweep is done, ``CTRL.ENABLE`` is set and the synchronized core
  reset is not asserted. That reset asserts at once, so ``req_ready`` is 0 from the
  first edge after ``core_rst_n`` falls;
- fewer than ``PARK`` reservations are held after the setting edge, counting every
  request taken up to and including that edge and none of the lookups that left
  edge 3 before it, so that a request taken on the next edge can reserve a park
  entry;
- in the cycle right after the setting edge, neither bank's write register holds a
  write and no fill or map update is at edge 4, so the operation at edge 0 leaves
  it in that cycle. A fill or update that leaves edge 3 on the setting edge counts,
  also when it writes nothing (an update that matches an MSHR and misses), since
  the rule is formed before the edge-3 compares decide;
- no fill, map update or replay was waiting for edge 0 in the cycle right before
  the setting edge while ``req_ready`` was 1, that is, while the edge at the end of
  that cycle was promised to the port.

So edge 0 is free on every edge at which ``req_ready`` is 1, and a request there has
it ahead of every other operation. Other operations take edge 0 only on edges at
which ``req_ready`` is 0 and the operation at edge 0 leaves. The last rule makes the
two share edge 0: while fills, updates or replays wait, ``req_ready`` is 0 on every
other edge at least. A request meets at most one write bubble (see Write slot), so
it holds edge 0 for at most one extra cycle, and neither side waits without bound.

For example, take a fill whose data arrives while a request is offered in every
cycle. It waits for an edge F at which ``req_ready`` is 0 and takes it. The request
stream loses edge F and also edge F + 4, because the fill is at edge 4 in the cycle
right after edge F + 3, and the request taken on edge F + 3 meets the fill's write
and takes 7 cycles. The fill can also find edge 0 held on the edge meant for it, by
a request that meets the write of an earlier fill or update. ``req_ready`` was 0 in
that cycle, so the last rule does not hold it at 0 for the next one, and the fill
takes the edge at which ``req_ready`` is 0 again, two edges later. The longest wait
of a fill for edge 0 in the map-cache unit bench is 5 cycles (verification
document, section Functional ECO 1).

.. list-table::
   :header-rows: 1

   * - edge
     - work
   * - 0
     - request accepted into the pin register; its bank and set bits drive the SRAM address mux directly
   * - 1
     - the four tag and four data SRAMs of one bank read
   * - 2
     - SRAM outputs into the four 24-bit compares; hit vector and the raw 4 x 64 data registered
   * - 3
     - way select, half select, channel and die decode, credit check, hazard bypass, park or miss decision
   * - 4
     - top output register beside the target partition's north edge; cache writes of fills and updates
   * - 5
     - partition input register
   * - 6
     - die queue write

The compare at edge 2 cannot move later, so the SRAM wrappers add no logic on
``rd_out``. Each operation in the pipeline is one of: lookup (new or replayed), map
update, fill. A fill or update reads its set at edge 1, chooses its way at edge 3 and
writes tag and data at edge 4.

Write slot. Each bank's SRAMs are single-ported, so a write at edge 4 and the
edge-1 read of the operation at edge 0 conflict when both are in one bank. A bank
can owe two writes at once: one in the edge-4 register and one in the bank's write
register, which holds a write that had to wait. The two form a queue that is
written oldest first. In each cycle the bank does one of these:

- the operation at edge 0 reads when no write of its bank is owed, or when it has
  already waited one cycle and the write register is empty. A write in the edge-4
  register then moves into the write register;
- otherwise the oldest write owed is done, from the write register if it holds one,
  else from the edge-4 register. A write in the edge-4 register behind it moves into
  the write register, and the operation at edge 0 waits.

So a write is done at most two cycles after it reaches edge 4: one cycle behind
the older write, and one more while an operation that has already waited reads.
An operation at edge 0 can wait more than one cycle when both places hold writes of its bank, which needs
fills, updates or replays on the edges in a row ahead of it. For example, fills of
bank 0 enter edge 0 at edges E - 3 and E - 2, a map update of bank 0 at E - 1 and a
lookup of bank 0 at E. In the cycle after E the first fill writes and the lookup
waits. In the next cycle the lookup has waited and reads, and the second fill moves
into the write register. In the cycle after that the second fill writes and the
update moves into the write register behind it. The update writes in the next
cycle, or one cycle later if an operation that has waited reads first. The
bypass covers both places, and the third rule of ``req_ready`` counts both, so a
request from the port meets at most one bubble. No write is owed in the cycle
before its edge 0, so the write register is empty on that edge. A write that
arrives in the request's first cycle takes the bank at once and leaves the write
register empty, and in the next cycle the request has waited and goes first. The
example above is also a request's case when a reservation frees while the three
writes are on their way, and the request then meets the one bubble.

Bypass. An operation at edges 1 to 3 whose set and bank match a write at edge 4 (or
a waiting write) takes the written tag and data word in place of the SRAM read, so
it never sees a stale line.

Input order. Edge 0 takes the request at the port on an edge at which ``req_ready``
is 1. On the other edges it takes, in this priority: a fill whose AXI data has
arrived, a map update from the command router that has a free write-tracking
entry, a replay from an MSHR's waiters, a replay from the park buffer. A map update
is accepted on the edge that takes it into edge 0 (see Command router). Until then
it orders nothing, so an update that waits for a write entry holds back no request,
of its own LPN or any other. A request taken before an update of its LPN gets the
old PA if it hits and does not park, and one taken after it sees the update through
the bypass or the SRAM. A fill of a request's line that reaches edge 0 first is
seen the same way. A fill behind the request finds it at edges 1 to 3 or among the
MSHR's waiters, and the request gets the filled PA either way. A load that parks or
misses is looked up again each time it replays, so it may get the old PA, the new
one or that of a later update (interface document, section Ordering). A new request is accepted only when a
park entry can be reserved for it. The reservation holds until the lookup leaves
edge 3 towards its die queue or becomes an MSHR waiter, so at most ``PARK`` new
lookups are between edge 0 and edge 3 or parked at once. Replays keep the
reservation of the load they carry. So requests stall only at the port, and fills,
updates and replays always advance, which removes the hang in which a full park
buffer blocks the fills that would empty it.

Park buffer (``PARK`` = 8 entries). At edge 3 a lookup parks when it hits and its die
has no credit, when it misses and finds no MSHR (none matching with a free waiter
place, none free), or when its die already has a parked entry (so that a parked load
lets no later load of that die pass it). A parked entry holds the request and why it
waits. It replays, oldest first, when its die has a credit (the credit is reserved
when the replay issues) or when an MSHR becomes free. A replay runs the whole
pipeline again, so it sees every update since. The three rules apply to new
requests and to replays that carry no credit. A replay that carries a credit and
still hits its die leaves edge 3 with that credit, although its own entry counts
the die as parked until then, and one whose load now translates to another die is
decided by the three rules again and parks in its own entry if it must. MSHR
waiters never park (see Miss unit).

Miss unit (``MSHRS`` = 16). A miss at edge 3 joins the MSHR of its line as a waiter,
or allocates a free MSHR. An MSHR holds the line address (LPN[33:1]), up to
``WAITERS`` = 4 waiting loads, and for each half the latest map update recorded
since allocation. It issues one AXI read for its line, but only when no write of the
same 16-byte beat is outstanding. The AXI data is merged with the recorded updates
and enters the pipeline as a fill. Once the fill has written, the MSHR's waiters
replay one at a time. A waiter is offered only while no hit of its die is parked
and its die keeps a credit for every lookup ahead of it that holds none, and four
more, and the credit is reserved when the replay issues. A waiter whose line is
filled and whose die has a credit but a parked hit is held for, one waiter at a
time: while none is, a turn pointer visits one of the 64 waiters a cycle and marks
it if it is such a waiter, and while a waiter is marked ``req_ready`` stays 0, until
it has replayed or its line is fetched again. No load parks behind it then but those
already in the pipeline, so the at most ``PARK`` = 8 parked loads of its die leave
as the die returns credits, and it replays; fills, updates and other replays go on
meanwhile. So a waiter whose line stays filled is marked within 64 cycles of the end
of each earlier mark, and each mark ends once the parked loads of its die and the
waiters picked ahead of it have left, however fast hits of that die were offered. The four cover the
lookups and replays that can take a credit of the die in the two registered cycles
between the offer and the issue. So every lookup ahead of the replay finds a
credit, no hit of the die parks before the replay reaches edge 3, and the replay
leaves there with its credit. A replay whose line now translates to another die
goes back among the waiters. So a waiter never parks and never takes a park entry.
The MSHR is freed after its last waiter has replayed.

Map updates. An update enters the pipeline from the command router. At edge 3:

- it hits: the half is written with the new PA at edge 4;
- it misses and matches no MSHR: it allocates a way (same replacement rule) with only
  its half valid, and writes the other half as 0 (invalid);
- it matches an MSHR (hit or miss): it is recorded in that MSHR for its half, and
  written to the cache if it hits.

Every update is also written through to DRAM by the write-through unit, which holds
``WRITES`` = 8 outstanding writes and a table of their beat addresses. The lookup
takes an update only when a write entry is free, and the update waits at the head
of the command router until then.

Model results. The rules above were checked in two Murphi models of the map cache
before the RTL was written (see the document on the map-cache models for their
size, what they leave out and their traces). They confirmed recording an update in
the MSHR when it hits, the fill's preference for the way already holding its tag,
and reserving the park entry at edge 0. They added these rules, which the RTL
follows:

- an update hits when a way holds its tag, even with its own half invalid, and
  writes that half valid;
- the edge-1 read also takes a word waiting in the write slot, not only the word
  written at edge 4;
- an MSHR waiter does not replay while a hit to its die is parked, and parked hits
  of one die replay oldest first;
- a die counts as parked until the replay of its parked entry has written the
  die queue;
- two map-table writes of one LPN never travel together. The models gave each write
  one AXI ID; the RTL holds a write while an older write of the same LPN is
  unanswered, which keeps the same order with an ID for each entry.

Two rules differ between the models and the RTL. In the models a waiter replays
with its address from the merged fill word and a parked hit keeps its translated
address, so neither reads the cache again. In the RTL both replays run the whole
pipeline and read the cache again, so they see every update since, and a waiter
whose line was evicted again stays a waiter and the line is fetched once more. The
interface allows either address for such loads. The models do not cover the RTL's
re-read, so a waiter that loses its line repeatedly under adversarial traffic is
an open liveness question that no model or test has settled. A waiter that keeps
its line has the bound given under Miss unit.

Channel decode and credits. The channel is ``PA[31:30]``, the die ``PA[29:27]``. The
top holds ``RQ_DEPTH`` read credits for each of the 32 dies. A lookup at edge 3
spends one; the partition returns it when the read leaves its queue (``crd_rd_*``).

Command router
--------------

Commands are taken in order. Program and erase need a slot credit of their die; map
updates need a free write entry and a free edge-0 slot. A program's channel is also
pushed into the program-data router's order queue. ``cmd_ready`` is 0 in the cycle
after each edge that takes a command, since the command is not decoded before that
edge. It then stays 0 while a map update is in the router, until the lookup takes the
update into edge 0. So the port shows the edge that accepts a map update: the last
edge before ``cmd_ready`` is 1 again, while ``ENABLE`` is 1. An update accepted while
``ENABLE`` is 0 is written through as usual, and no edge of the port shows its
acceptance. A core reset discards an update that the
router holds, and ``cmd_ready`` rising after the reset marks no acceptance. Map updates pass the router one at a time, at
most one in four cycles (pin register, second stage, queue, and edge 0 with the
ready register). An erase waits until no earlier
update is in the pipeline, and no load of the old epoch that is translated to its
die, or not translated yet, is still in the top. Every load takes the lookup's
current load epoch (one bit) at its accepting edge and keeps it while it is at
edges 0 to 5, parked or an MSHR waiter. An erase at the router's head flips the
epoch once no load of the other epoch is left, so that every load accepted before
the erase is of the old epoch and none accepted after the flip is; the erase then
waits for the old epoch's loads of its die, and for all of them that are at edges
0 to 2, parked for an MSHR or waiting in one, which have no die yet. The router
gives the lookup the die of its head command, the lookup returns one flag for that
die and one for any load of the old epoch, and the router counts three clear cycles
from the flip, as the flags come through a register. Loads accepted after the flip
never hold the erase, so it waits at most for the loads in the top at the flip,
and the flip at most for those of the epoch before.

Program-data router
-------------------

A queue of the channels of accepted program commands (32 entries) gives the order.
The beats of each page, up to ``pd_last``, go to the channel at its head, as far as
that channel's program-data credits allow. A slow channel holds the stream for all
four; the stream then runs at that channel's data-in rate, which is 16 bits per
``txclk`` cycle, or 1.6 GB/s, against 8.8 GB/s at the port.

Codeword merge
--------------

Each channel's words arrive over ``cw_*`` into a buffer of 8 words for that channel,
whose freed places go back as ``cw_credit``. A round-robin picks one channel's word
each cycle for the ``dec_`` output register, skipping empty buffers. Four channels
bring at most 0.8 words a core cycle together, so the merge keeps up whenever the
decoder does.

APB block
---------

The APB side lives on ``pclk``. An access is passed to the core domain by a
request/acknowledge handshake, with a toggle synchronized each way, and the data held
stable while the toggle crosses. The registers, the completion queue and the
configuration outputs to the partitions are in the core domain. ``STATUS.CORE_RESET``
is a ``pclk`` flop set by the core reset synchronized into ``pclk`` and by
``presetn``. ``CPL_POP`` pops the completion queue, which the four partitions fill
over ``cpl_*``. Each partition's completions land in a four-entry buffer of its own,
which its 4 credits cover, and move from there into the 32-entry queue, which any
one channel can fill.

``CTRL.ENABLE`` feeds only the ready registers of the request, command and
program-data ports, one edge after the register changes, and nothing behind them
reads it. It reaches them through an AND with the synchronized core reset, which
asserts at once, so the three readies are 0 from the first edge after
``core_rst_n`` falls, although the units behind them take the reset through
registers of their own (interface document, section Resets). When it is cleared, every request already taken is in the pipeline,
since a request is accepted on the edge that takes it, and completes; the two
routers and the partitions go on with what they hold. A program whose page was cut short waits for the rest of
its data, holding its channel's bus once it is granted, until ``ENABLE`` is set again.

The miss and write-through units add ``MAP_BASE`` into each map-table address in two
parts, to keep the adders short: the low part when a read is picked or a write
allocated, and the rest when the AXI address register loads. A base that changes
between the two gives an address made of both, and the cache keeps the lines read
through the old base. Software therefore writes ``MAP_BASE`` only between a core
reset and the write that sets ``ENABLE`` (see the interface document, section APB).

Partition
---------

Die state. Each die has a state and a busy timer in units of 64 core cycles.

.. list-table::
   :header-rows: 1

   * - state
     - what the arbiter may grant
     - next
   * - unknown
     - status poll
     - ready, or unknown again (poll after 64 cycles) if the status says busy, or recovering if it reads ready and suspended
   * - recovering (after a reset found the die suspended)
     - resume
     - unknown after ``T_SUSPEND``; the resumed operation's result is discarded
   * - idle
     - array read (queue head), program (oldest program slot, if it is the channel's next program), erase (oldest erase slot, if no older read is queued)
     - issuing
   * - issuing
     - nothing; the operation is in the FIFO or on the bus
     - busy, when the sequencer's issue event returns
   * - busy (read)
     - nothing
     - data ready when the timer expires
   * - data ready
     - data-out
     - idle when its data phase is done
   * - busy (program or erase)
     - suspend, if reads wait for the die and the slot's suspend count is below ``SUSPEND_MAX``
     - status pending when the timer expires
   * - suspended
     - array read and data-out as in idle, resume when no read waits or program work is due
     - busy again with the remaining time
   * - status pending
     - status read
     - idle, completing the slot with pass or fail

Die timers start from the sequencer's issue events, never from the grant, so an
operation that waits in the FIFO behind a long data-out cannot make a data-out
start on a busy die.

Arbiter. Each core cycle it grants at most one operation of one die, into the
operation FIFO, and only while the operation register is free. Its requests fall
into three classes:

.. list-table::
   :header-rows: 1

   * - class
     - requests
     - order within the class
   * - urgent
     - status polls, the aborted word of a read cut by a transmit reset, the resume
       of a die that a poll found suspended (recovery)
     - lowest die first
   * - reads
     - data-outs, array reads, suspends
     - oldest first, by the age of the read served
   * - program work
     - programs, erases, resumes, status reads of a program or erase
     - oldest first, by the age of the program or erase served

After a core or transmit reset only urgent requests are granted, until every die of
the channel has been polled ready. From then on reads win over program work, except
while program work is due.

Program work waits from the moment its turn comes, whatever its die is doing: a
program once it is the channel's next program and its data has begun to arrive, an
erase once every read queued ahead of it on its die has left the queue, a status
read of a program or erase once it is pending, and a suspended program or erase from
the end of its suspend until its resume is granted. The die whose waiting program
work is oldest, by the ages below, is the front. The ``PROG_EVERY`` count counts
every grant that is not program work (array reads, data-outs, suspends, polls and
aborts) while some program work waits. It restarts when the front's program work is
granted and when no program work waits; a grant of other program work leaves it as
it is. Once it reaches ``PROG_EVERY`` - 1, program work is due:

- Program work wins every decision in which some program work is ready, the oldest
  ready first.
- The front's die takes no array read and no suspend, so it comes to its own work
  within the operation that it is running (a read and its data-out at most).
- When no program work is ready, the oldest ready read is granted and the count
  holds.

For example, with ``PROG_EVERY`` = 4, an erase of die 5 whose turn has come while
die 5 reads steadily is the front if no older program work waits. After three grants
of other requests the count has run out, die 5 gets no further array read, and the
erase is granted at die 5's first decision after its data-out. Each waiting program
work is granted within ``PROG_EVERY`` - 1 other grants and one operation of its own
die once it is the front, so within that bound for each older waiting program work
of the channel. Writes of ``PROG_EVERY`` below 2 are taken as 2 (see the register
table of the interface document).

The count and the front are core-domain registers. A core reset clears them. A
transmit or receive reset alone leaves them as they are: the program work that a
transmit reset aborts stops waiting, and the count restarts once nothing waits. A
status read repeated after a receive reset is program work with the age of its
program or erase, as the first one was; a poll repeated after a receive reset is
urgent, since its die is unknown again.

The front is registered from the program-work matrix, one cycle behind the
readiness of the slots, and the count restarts from the grant register in the cycle
after the decision, in which no operation can be granted. Neither adds a term to the
decision loop.

Ages are arrival order at the partition's own pins, so that the bench can check them
there:

- A read's age is its place in the order of transfers at the ``rd_`` pins. A
  data-out has the age of the die's read in flight; an array read and a suspend have
  that of the die's queue head.
- A command's age is its place in the order of transfers at the ``pe_`` pins, which
  is command order for one channel. Program work of a die has the age of the die's
  oldest open slot: the program or erase that the die runs, has suspended or is
  polling for, else its oldest waiting one. A resume and a status read therefore
  have the age of the program or erase they serve.

The pins take at most one read and one command a cycle, so no two requests of one
class have the same age, and no rule for ties is needed. A request that is not ready
does not take part. A program is ready only when it is the channel's next program and
its data has begun to arrive, an erase only when every read queued ahead of it on its
die has left the queue and the die is idle, a resume only when its die is suspended
and idle and either no read is queued for the die or program work is due, and a data-out or a status read only while
the grant-order FIFO has room and no receive reset holds the channel.

The order is free in these cases, and only in these:

- Two requests of one class that have both seen two wraps of their channel's
  arrival count (see below) may be ordered either way between themselves. Each of
  them has waited while at least 1024 later reads, or 256 later commands, arrived,
  and each still goes ahead of every younger request that has seen fewer wraps.
- Once program work is due, the front's die takes no array read or suspend, so a
  younger read of another die may go ahead of its queue head.
- A die's read-class request may be granted ahead of older ones in its first two
  cycles, counted from the cycle in which its queue head is loaded or in which the
  die becomes idle or suspended again after a data-out, because the read age matrix
  follows a die's change of front two cycles late.

Program work has no free cycles: a die's program work is always ranked by the
front that it serves (see the timing of the matrices below).

Ages are kept as arrival stamps that count modulo 1024 for reads and 256 for
commands, so a request can wait while its channel's count wraps, for example the
queue head of a die held behind a long erase and a long program with
``SUSPEND_MAX`` = 0 while the other dies read. We therefore rank a front by two
keys. The first is the number of wraps of the count since the front arrived,
capped at two. The second is its stamp as a plain number, lower first. Ties go
to the lower die.

A wrap is the edge that takes the read stamped 1023 at the ``rd_`` pins, or the
command stamped 255 at the ``pe_`` pins. Every read of the channel that is in the
partition after that edge has seen the wrap: the queued reads, the read taken on
that edge, and each die's read in flight, also one whose head is popped on that
edge. The read stamped 0 that follows is the first of the new turn, with no wrap.
Slots count in the same way for commands. For example, die 2's queue is empty and
the read stamped 1023 arrives at wrap edge W. From W it ranks as (1 wrap, 1023), so
it goes ahead of a later read of die 3 stamped 5, which ranks as (0, 5), once die
2's new head has passed its first two cycles.

- Fronts with no wrap since they arrived carry stamps of the current turn of the
  count, and fronts with one wrap carry stamps of the turn before. Within each
  group the plain stamp order is the arrival order.
- A front with one wrap arrived before the last wrap, so it is older than every
  front with none, and a front with two is older than both.
- Only among fronts with two wraps can the order be wrong, and each of those has
  waited while at least a whole turn of later requests arrived.

These ranks are a total order, so every set of requests has exactly one oldest, a
decision never finds no winner or two, and the arbiter's lowest-die fallback for
the front never acts. For example, a held read with stamp 300 from the turn before
ranks ahead of a read with stamp 900 from the current turn. Release 1.0 compared
stamp differences modulo 1024 instead, which ranked that held read as younger
(300 - 900 is 424) and ranked stamps 0, 400 and 800 each older than the next, so
that no read won.

The wrap count of a front comes from counts, not from flags on each entry. Reads
and slots of a die leave in arrival order, so the entries stamped before a wrap
are always the die's oldest ones. Each die's read queue counts its entries from
before the last wrap and from before the wrap ahead of it. At each wrap edge the
first count, less a head popped on that edge, moves into the second, and the
queue's occupancy after that edge's write and pop moves into the first, so the read
taken on the wrap edge is counted and a popped head is not. The read in flight
takes its head's wrap count when it is popped, one more if it is popped on a wrap
edge, and adds one at each later wrap. The slots keep the same two counts over each
die's open slots, with a command written and a slot completed on the wrap edge
counted in the same way. This takes 176
flops per partition (two 5-bit counts and a 2-bit count per die in the read
queues, two 3-bit counts per die in the slots and a 2-bit wrap count per die in
each matrix) and no comparator beyond the pairwise compare. An aged flag per entry
would take 256 flops and a stamp comparator on each of the 224 read entries and
32 slots, and an age per front that saturates would lose the order of entries
that wait behind a held head.

The decision is one core cycle from the die-state flops back to themselves. Age
across dies comes from two registered 8 x 8 age matrices, so that loop holds no stamp
comparator. The read matrix is built from the arrival stamps and wrap counts of the
dies' reads in flight or queue heads. The program-work matrix is built from the
arrival stamps that each slot keeps and the wrap counts of the slots, taken from the
die's oldest open slot. Each matrix has two register stages: a front register per
die takes the stamp and wrap count, and the pairwise compare of those registers is
registered again. The compare replaces the release 1.0 stamp subtraction and has
about the same depth, so the path into the matrix flops gains little.

The two matrices differ in what their front registers take. The read matrix takes
the head register and the read in flight as they are, so a decision ranks a die by
its read front of two edges before, which the free cycles above cover. The slots
instead give the front that a die will have after each edge. When a slot event at
edge E (a command written into a die that has no open slot, or the completion of
the die's oldest open slot) changes a die's front, the front register takes the new
front at E and the matrix ranks the die by it from E + 1. The readiness flops of the
slots (program ready and erase ready) follow the slot state one edge late as well,
so new program work of that die can first be requested from E + 1. A status read or
resume serves the slot that has been the die's front since its grant. So no die
requests program work while the matrix still ranks it by an older front, and
program work is granted strictly oldest first among the ready requests. For
example, die 2's status read completes the slot stamped 10 at edge E, and its next
slot is an erase stamped 200, while die 5's status read of an erase stamped 100 is
ready. In the cycle after E die 2 requests no program work, and from E + 1 its erase
is ready and ranked by stamp 200, so die 5 goes first. A wrap adds one to the wrap
count of every front of its class at the same edge, up to two, so the lag of the
matrices changes no order at a wrap except between fronts that then both have two.
Reads within a die leave in queue order, and the slots of a die are granted in
arrival order.

Sequencer (``txclk``). It pops one operation at a time from the operation FIFO and
drives its bus sequence. It pushes an issue event when the last command byte of an
array read, program, erase, suspend or resume has gone, and a done event at the end
of each data phase. During data-in it takes beats from the program-data FIFO and
holds the bus when the FIFO is empty. During data-out it issues a word's four
requests only when the codeword FIFO has room for that word counting every word
already requested: it compares its own count of requested words with the count of
words the core side has popped, brought over as a Gray count. So a decoder that
stalls for any time pauses the flash and loses nothing.

Receive capture (``rclk``). Sixteen DQ flops and one valid flop in the pads' shadow
capture each beat; a packer collects four valid beats into a 64-bit word (first beat
in bits 15:0) and writes it into the codeword FIFO. Every data-out and status read
is a whole number of words, so a word never straddles two transfers.

Grant-order FIFO. At each data-out and status-read grant the core side pushes the
tag, the kind and the length in words. Words leaving the codeword FIFO are tagged
from its head: codeword words go out on ``cw_*`` with ``cw_last`` on the last,
status words go to the die control, which completes the slot or ends the poll.

Transmit launch. The 16 DQ and 4 control outputs are launched by flops on one
``txclk`` leaf net beside the south pins. The forwarded clock leaves through a clock
gate on that same net followed by about 70 ps of buffering, which matches the
launch flop's clock-to-output, so the outputs change within 100 ps of the forwarded
edge at the pins.

Resets inside the partition
---------------------------

The partition synchronizes its own resets. Each domain's reset is the AND of its
own and the other domains' resets synchronized into it, for the FIFOs that the
domains share:

.. list-table::
   :header-rows: 1

   * - domain
     - reset by
   * - core, whole
     - ``core_rst_n``
   * - core, operation/event/program-data FIFO sides, in-flight operations
     - ``core_rst_n`` or ``txrst_n``
   * - core, codeword FIFO side and grant-order FIFO
     - ``core_rst_n`` or ``rxrst_n``
   * - txclk
     - ``txrst_n`` or ``core_rst_n``
   * - rclk
     - ``rxrst_n`` or ``core_rst_n``

A ``txrst_n`` alone leaves the core side's queues and slots, aborts what was in
flight and marks every die unknown. An ``rxrst_n`` alone ends the data-outs in
flight as truncated, drains the grant-order FIFO with one status-1 word for each
read (or a repeated poll for each status read), and brings the sequencer's word
counts back to zero. The sequencer learns of the receive reset through a
synchronizer, stops its data-out and holds new ones until the reset is released.
Both sides of a crossing hold their valids and readies at 0 until both are out of
reset.

Every register but the synchronizers uses a synchronous reset, because no ASAP7 scan
flop has an asynchronous one. Each domain's synchronized reset is ORed into every
clock-gate enable of that domain, so gated registers see reset edges. In
``test_mode`` the synchronizers are bypassed so that scan controls the resets.

Clocking and power
------------------

Every tree has a clock gate at its root, inside the insertion limit, so that an idle
block with its clocks running draws under 15% of its full-load standard-cell power.
A domain's root gate stays open while any AXI transaction, FIFO entry, queue entry,
slot or die operation of the domain is outstanding, or its reset is active. The port
and boundary input registers and the enable logic of the root gates hang on an
ungated branch, because a root gate's clock leads the registers by about 500 ps and
could not open in the cycle a transfer arrives. Queue entries, slots and pipeline
registers get their own gates below the roots. The entries of each dual-clock FIFO
sit behind a gate of their own on the write clock, open only for a write or during
the write side's reset, since the write sides of the operation and program-data
FIFOs hang on the partition's ungated core branch (1,236 of the 1,403 flops there).
Clock gates are the kit's ICG cells
behind ``ftl_clock_gate``, with the test enable tied to ``test_mode``.

.. list-table:: Clock-tree targets
   :header-rows: 1

   * - tree
     - insertion
     - skew
   * - ``core_clk``, port to every register and SRAM
     - under 650 ps (about 250 at the top to the partition pins, 350 inside)
     - 60 ps inside a partition, 120 ps over the hierarchy
   * - ``txclk``, ``rclk``
     - under 380 ps
     - 60 ps

Timing budgets
--------------

At 0.909 ns with 27 ps of setup uncertainty, an AXI input (500 ps outside) leaves
382 ps inside the block and a decoder output (455 ps outside) 427 ps, both from the
mean clock arrival. Each such path is therefore one register and a buffered wire. The
request input keeps 472 ps and the command and program-data inputs 517 ps.

A receive bit may change from 0.2 ns to 1.05 ns after an ``rclk`` edge. With 38 ps of
setup and 8 ps of hold uncertainty, the scan flop's setup of about 32 ps and 5% OCV,
each bit's data delay minus its capture flop's clock insertion must lie between about
-175 ps and +100 ps at both corners. We centre the 17 values of a channel near
-40 ps, within 80 ps of each other.

The transmit flops' clock-to-output is about 118 ps at SS. The forwarded clock's gate
and buffers give about 56 + 70 ps, so each output lies within -92 ps and +62 ps of the
forwarded edge at the pins at SS and FF, inside the 100 ps window.

Partition port budgets come from the top's. Every core-side pin is registered on
both sides of the boundary, so a boundary path is a flop, a wire to the pin and the
top's wire to the other flop. We give each side 40% of the period (364 ps) from or to
the pin, against the mean clock arrival, and keep the remaining 20% for skew across
the hierarchy.

Floorplan
---------

The die is a wide rectangle. The four partitions sit in a row along the south edge
with 8 um channels between them, each one's flash pins on the south edge inside its
own span. The core-clock interfaces are on the north edge, APB and scan on the west.
The SRAMs stand unrotated (R0 or MY) in one row along the north, bank 0 west and
bank 1 east of the centre, in facing pairs so that each way's compare logic sits in
the channel between its tag and data pins. The request and command pins lie above the
lookup logic, the AXI pins above the miss unit, and the decoder pins above the
codeword merge.

From the estimates (65,000 cells and about 14,900 um2 a partition at 68%, 35,000
cells and 8,618 um2 of SRAM at the top at 62%), a partition is about 85 um wide and
175 um tall, and the die about 370 x 229 um with its core margins. Top utilization is
the top's cells and SRAMs over the core area less the partitions, the channels
counted. The north strip of about 50 um holds the 42 um SRAMs, their halos and a
register row on each side. These figures are redone from the first synthesis, and
the die area is fixed at RTL freeze.

Partitions route on M1 to M5, with supply pins on M5 straps. The top routes signals
on M1 to M7, and its grid runs M8 and M9 over the whole die, fed at bump points on a
40 um pitch. It drops to the partitions' M5 pins through M6 and M7. The 3% static IR
drop is shared as 1% inside a partition and 2% at the top, with 2 mW for each SRAM.

Throughput
----------

The die queues hold 896 reads (32 dies at 28 entries) and four channels drain about
1.4 reads per 1000 core cycles at 512 words a codeword, so one lookup per cycle can
only be shown in a burst. The workload starts with empty queues and all four
channels streaming codewords of reads issued before the window, then sends hits
spread over the 32 dies, up to their queue capacity. ``lookups_per_kcycle`` is the
hits taken at the request port per 1000 core cycles in that window, and
``rx_beats_per_kcycle`` the least of the four channels' captured beats per 1000
``rclk`` cycles in the same window. The flash-bound steady rate is one read per channel per
``4 * XFER_WORDS`` + 7 bus cycles plus the array-read time where it cannot be hidden,
about 1.4 reads per 1000 core cycles for the quad at the default settings.

Map updates share edge 0 with the requests. The workload run also sends 256 hits,
eight to each die, while map updates of other sets stream in at the command port,
and the DRAM model answers the writes at its own latency (4 to 40 cycles). This
phase starts after every load of the burst has delivered its codeword, so every die
has all 28 credits and the channels are idle, and its hits are to LPNs that the
updates before it have placed in the cache. No hit can then park for a credit, and
the rate is bound by edge 0 alone. The
command router passes at most one map update in four cycles, so at most 250 in
1000 cycles enter the pipeline. Their cache writes are four cycles apart or more,
so none has to wait in the write register, and each update costs the request port
at most two edges: the one that writes the update into edge 0, and the one after
the cycle in which its cache write is set up at edge 3, since ``req_ready`` is 0
while a write will be pending. An update that waits for a write-tracking entry
costs none. So
with a hit offered every cycle and a credit for each, at least
1000 - 2 x 250 = 500 hits are accepted per 1000 cycles. ``lookups_under_updates_per_kcycle``
is the hits accepted per 1000 core cycles from the first hit until either stream
ends, and it must be at least 500.

Verification
------------

A Python reference model (``model/ftl_ref.py``) computes the translation of each load
and the expected outcome of the ordering rules from the interface document, and
writes the bench's inputs into ``tests/cases/``. The self-checking top-level bench
is written from this specification and the interface document; it tests each
partition where it stands. The map-cache models are run by ``make model``.
