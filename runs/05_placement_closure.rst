Placement timing closure of both levels
=======================================

Both levels were taken from the first placement (record 02) to the specification's
placement targets (``core_clk`` no worse than -45 ps, ``txclk`` and ``rclk`` no
worse than -62 ps, at SS with scan flops, clock gates, 5% OCV and the
uncertainty in). Each run is a full synthesis and placement.

Partition
---------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - ``core_clk``
     - ``rclk``
     - ``txclk``
   * - 0
     - first run
     - -508
     - -43
     - +155
   * - 2
     - grant register, die state takes the decision last, flash flops under their pins
     - -226
     - +92
     - +202
   * - 3
     - die flags in flops, late holds, read-queue count, shifting program order, registered completion pick
     - -93
     - +94
     - +300
   * - 10
     - grant-order room and any-unknown from flops, one arbiter variant
     - -169
     - +93
     - +274
   * - 11
     - timing-driven global placement
     - +85
     - +88
     - +363

Runs 4 to 9 moved between -237 and -88 ps with routability-driven placement
alone: the arbiter's decision loop spread over the block and crossed it up to four
times. The first RTL with timing-driven placement alone read +32 ps, so placement
gave most of the gain, and the RTL changes give the margin. The arbiter now feeds
its grant straight back to the die states, and the operation register, queue pop,
slot updates, grant-order push and read credit act on a grant register one cycle
later.

Top
---

.. list-table::
   :header-rows: 1

   * - run
     - change
     - ``core_clk``, top logic
     - all endpoints
   * - 0
     - first run
     - -1590
     - -1590
   * - A
     - flow only: channels blocked, strip density 0.72, timing-driven placement
     - -286
     - -603
   * - 1
     - each unit takes the reset through a register of its own, merge pick registered
     - -546
     - -546
   * - 3
     - credits counted in the routers, park write register, per-way tag copies
     - -295
     - -469
   * - 7b
     - router slot bits, write-through free flag, delayed waiter tag write, setup repair at placement
     - -13
     - -402
   * - 9
     - edge-3 bypass compares taken one edge early
     - -29
     - -177

Single runs moved by up to about 250 ps between netlists that differed in one
unit, so no single figure is finer than that. The endpoints left out of "top logic"
are the partitions' ``core_rst_n`` pins, whose timing view asked about 620 ps of
reset gating inside an 800 ps bound, and the partitions' scan outputs, which cross
the die to the west pins. Both were settled in the constraints: the bound from the
reset ports is 900 ps and the synchronizers' asynchronous clear arc is disabled
(see the constraints document), and the scan ports carry a token functional budget.
Tried and dropped: busy registers moved into the units (-546 ps), a fence for the
routers (-515 ps), placement density 0.85 (-643 ps).
