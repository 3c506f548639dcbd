Integration notes
=================

Mimulus-FTL is one quad of the expander's flash translation layer: the top
``ftl_quad`` with its map cache in 16 SRAMs, and four copies of the hardened
channel partition ``ftl_channel`` (``u_chan0`` to ``u_chan3``) along its south
edge, each driving one ONFI NV-DDR3 channel. The expander places four quads for
its 16 channels. This document is for the engineer who places them. The ports
and what is seen at them are in the interface document, and the budgets behind
the figures below in the specification and the constraints document.

Every figure here comes from one build, build K, except where a comparison
names build H. Build K is a clean checkout of commit 8f698f1, built from an
empty build folder with 8 threads by ``make signoff``, which builds both levels
to GDS and views and then runs the sign-off of both levels and ``make
own-checks``. ``make handoff`` and ``make handoff-read`` then ran in the same
checkout. The final DEFs of build K are byte-identical to those of the main
build at 28a3166. Each table names the report or check that gave its figures.

Every figure that depends on the SRAMs' timing or power is an estimate, because
the kit gives the SRAMs a typical view only (paths through them carry a 10%
derate each way). Such figures are marked *est.*

Changes in release 1.1
----------------------

Release 1.1 is functional ECO 1, made on the routed databases of release 1.0 as
make rebuilds them from the frozen scripts (``make eco1-ftl_channel`` and ``make
eco1-ftl_quad``; the flow document's two sections on functional ECO 1). It fixes
the faults of design review rows P1, P2, P3, R2 and X1 to X6 at the top and A3
in the partition. No floorplan or clock tree is built again: the new cells are
placed beside their connections, at the top together with the logic of the
lookup's strip, and the changed nets routed again.

Nothing changes at the pins. The outline, the pins, their layers, places and
order stay as in release 1.0, and sign-off's frozen check of each ECO level
compares them with the 1.0 layout. It passes 6 of 6 items at both levels, so
ports, pins, pin order, outline and the clock tree are kept, apart from the
listed exceptions. At the partition it ran in the whole sign-off on the main
build at 19c6219 (``signoff run signoff/ftl_channel_eco1.toml -j 8 --record``),
and at the top as ``signoff run signoff/ftl_quad_eco1.toml --only frozen`` on
the final top ECO, whose clock-tree exceptions are the 52 removed registers of
the request skid entry. The ECO partition's LEF is byte for byte that of
release 1.0.

What the chip sees at the ports does change:

.. list-table::
   :header-rows: 1

   * - port
     - release 1.0
     - release 1.1
   * - ``req_ready``
     - 1 while a one-entry skid register at the pins is empty; a request taken
       there could wait before the lookup pipeline took it, and the 7-cycle hit
       rule counted from that later edge
     - a promise of the lookup pipeline's first edge: 1 only when edge 0 is free
       for the request on the next edge, so the handshake edge is the edge that
       accepts it and the 7-cycle rule counts from the handshake. The skid
       register is gone. While fills, map updates or replays wait for edge 0,
       ``req_ready`` is 0 on every other edge at least
   * - ``cmd_ready``
     - 1 while the router's command queue has room, so a map update could wait
       there behind an erase long after it was taken
     - 0 in the cycle after each command taken, and while a taken map update waits
       in the router. Commands are therefore taken at most every other cycle and
       map updates one at a time, and the edge that accepts an update is the last
       one before ``cmd_ready`` is 1 again, while ``ENABLE`` is 1. An update
       accepted while ``ENABLE`` is 0 is written through as usual, and no edge
       of the port shows its acceptance
   * - ``req_ready``, ``cmd_ready``, ``pd_ready`` in a core reset
     - still 1 in the first cycle of the reset, so a transfer could be taken on
       its second edge
     - 0 from the first ``core_clk`` edge after ``core_rst_n`` falls
   * - map updates under loads
     - an update that waits for a write-tracking entry holds back every request
     - such an update holds back only the commands behind it, and loads go on
   * - ``cmd_ready`` after an update queued behind a held command
     - could rise with the update still queued once the router's queue index
       had wrapped past it
     - 0 until the update is accepted
   * - ``presetn`` alone
     - the core domain could make the last APB access again, losing a
       completion or clearing an error flag
     - nothing in the core domain changes; an access in flight is made once with
       no response, and the next one waits for it (``apb_pready`` 0)
   * - erases and loads
     - an erase could pass an earlier load that waited for its map entry, and an
       erase behind a steady load of its die held every later command
     - an erase waits for every earlier load of its die, translated or not, and
       never for loads taken after it reaches the router's head
   * - a load that misses, under steady hits of its die
     - could wait without bound
     - is delivered within a bound (specification, section Miss unit);
       ``req_ready`` is 0 while such a load is held for
   * - AXI valids, ``dec_valid``, ``axi_rready``, ``axi_bready`` in a core reset
     - still 1 up to the second edge of the reset
     - 0 from the first ``core_clk`` edge after ``core_rst_n`` falls

The interface document gives the new rules in its sections Request port,
Command port, Resets and Ordering. Inside the partition the arbiter still grants
oldest first, and a request that waits through a whole stamp range (1024 later
reads or 256 later commands of its channel) now keeps its place. At the pins
this shows only in the order of codewords and completions after such a wait.

The partition's timing views of release 1.1 are written again from its ECO
layout (``build/eco1/ftl_channel/views``), and the top's ECO is timed on them.
Its figures against release 1.0, from ``make eco1-ftl_channel`` at f7397a3 on
the main build (``build/eco1/ftl_channel/figures.txt``):

.. list-table::
   :header-rows: 1

   * - figure, ``ftl_channel``
     - release 1.0, rebuilt
     - release 1.1
   * - cells added, removed, resized, moved (fill apart)
     -
     - 1,706, 1,232, 59 clock leaf buffers, 52
   * - setup at SS / hold at FF, final stage
     - +29.4 / +10.8 ps
     - +25.6 / +10.8 ps
   * - ``core_clk`` insertion and skew at SS
     - 316.3 to 362.7 ps, 46.3 ps
     - 316.8 to 364.8 ps, 48.1 ps
   * - ``txclk`` and ``rclk`` trees at SS
     - 210.5 to 239.3 ps, 185.0 to 203.2 ps
     - 210.5 to 239.5 ps, 185.0 to 203.2 ps
   * - rx spread at SS / FF
     - 7.5 / 2.7 ps
     - the same

The top's ECO is made on the partition ECO by ``make eco1-ftl_quad``, with a
route stage that holds the clock tree's cells and ends in a last setup round
(runs records 23 and 24). With the functional fixes its place stage also places
the logic of the lookup's strip again with the new cells, and a stage after it
gives the new flops far from every clock leaf with room four leaf buffers of
their own (runs record 25). Its figures are from ``make eco1-ftl_quad`` at
b8607dc on the main build
(``build/eco1/ftl_quad/figures.txt``):

.. list-table::
   :header-rows: 1

   * - figure, ``ftl_quad`` alone
     - release 1.0, rebuilt
     - release 1.1
   * - cells added, removed, resized, moved (fill apart)
     -
     - 6,417, 3,915, 17, 35,821
   * - nets rerouted, by the flow's count
     -
     - 50,880 of 77,701
   * - setup at SS / hold at FF, final stage
     - +4.1 / +2.9 ps
     - +3.7 / +3.0 ps
   * - setup at SS, ``core_clk``
     - +10.9 ps
     - +3.7 ps
   * - the top's own ``core_clk`` tree at SS
     - 489.0 to 588.2 ps, 99.2 ps
     - 489.2 to 588.1 ps, 98.9 ps
   * - ``pclk`` tree at SS
     - 214.3 to 219.9 ps
     - 211.8 to 217.5 ps
   * - router violations
     - 0
     - 0

Over the hierarchy, on the ECO layouts of both levels (``make eco1-own-checks``
on the same build):

.. list-table::
   :header-rows: 1

   * - figure, quad
     - release 1.0
     - release 1.1
     - check
   * - ``core_clk`` insertion and skew at SS, top port to every register and SRAM
     - 471.4 to 588.2 ps, 116.8 ps
     - 471.0 to 588.1 ps, 117.1 ps (target 120 ps)
     - ``own-clock-tree-ftl_quad``
   * - flat setup at SS / hold at FF
     - +8.7 / +4.3 ps
     - +3.7 / +4.2 ps
     - ``own-flat-timing``

The skew over the hierarchy meets its target with 2.9 ps to spare, 0.3 ps less
than in release 1.0.

The whole sign-offs of the ECO levels with the functional fixes, from ``make
signoff`` on a clean checkout of b174843 (runs record 26): **SIGNOFF OPEN
ftl_quad_eco1**, 29 checks passed, open on mutants over all modules (25 of 30,
bar 26; 16 of 20 in control logic, bar 14). Clocks 16 of 16 (every register
clock pin at or under 48.3 ps at TT), slack 42 of 42 (setup +4.1 ps, hold
+1.3 ps), levels, frozen 6 of 6, goals 8 of 8, DRC, LVS and gate-level runs 24
of 24 pass at the top. **SIGNOFF PASS ftl_channel_eco1**, 28 checks passed
(slack 36 of 36, clocks 22 of 22, frozen 6 of 6, goals 5 of 5, mutants 27 of
30). The top of release 1.1 is therefore not signed off (section Known
limitations).

The hand-off views of release 1.1 were last written and read back from ECO 1's
databases before the functional fixes (section Views); they are not yet written
from the layouts above.

Every figure in the sections below is build
K's, of release 1.0, unless its table names release 1.1.

Changes since build H
---------------------

The previous edition of these notes described build H (commit a289093). Since
then:

- Every port of the top that switches has a buffer of its own between pin and
  logic (runs record 15). The flash ports' buffers stand in a band of rows in
  the south core margin, straight above their pins, so the top's core now
  starts 2.16 um above the die's south edge. Sign-off's port-buffer item, which
  failed on 428 ports, passes.
- ``req_ready`` comes from a flop, and in release 1.0 a request taken while
  the lookup pipeline is busy waits in a one-entry skid register at the pins
  (runs record 10). Release 1.1 removes that register (see above).
- The partition's arbiter grants program work oldest first across dies and
  bounds the wait of every program work, the resume of a suspended die
  included (runs records 14 and 17). A steady stream of reads to a suspended
  die can no longer hold its resume.
- The partition's ``rclk`` domain is placed in a region above its port (runs
  record 19). The ``rclk`` tree now reaches its registers 211.6 to 230.5 ps
  after the quad's pins at SS, against 318.8 to 330.6 ps on build H.
- The top's grid reaches the partitions' edge, with no halo around them, and
  its M5 straps come every 2.16 um (runs record 20).
- The top reads its constraints again on the extracted routed layout and
  repairs against them, so the port budgets count from the routed clock
  arrival (runs record 21). Flat timing, which failed on build H, passes.
- The top's clock leaf buffers are sized on the routed slew, and the
  core-clock outputs get 35 ps of routed setup margin (runs record 22).

Outline and pins
----------------

The outlines are frozen. Positions are from the origin, read from build K's
final DEF and LEF in ``build/handoff``.

.. list-table::
   :header-rows: 1

   * - level
     - outline
     - core
     - routing layers inside
     - orientation
   * - ``ftl_quad``
     - 391.608 x 267.300 um
     - 4.32 um margin on the west, north and east edges, 2.16 um on the south
     - M1 to M7 signals, M8 and M9 power
     - R0 (the partitions are laid for it)
   * - ``ftl_channel``
     - 88.340 x 189.000 um
     - 2.16 um margin
     - M1 to M5
     - R0, four copies at x = 6.480, 103.248, 200.016 and 296.784 um, y = 4.32 um

Every signal pin lies on the outline. Pins on the north and south edges are on
M5 (vertical), those on the west edge on M4 (horizontal). The east edge has no
pins.

.. list-table:: Pins of ``ftl_quad`` (build K, ``build/handoff/ftl_quad/ftl_quad.def``)
   :header-rows: 1

   * - edge, layer
     - pins
     - span
   * - north, M5
     - ``axi_*`` (410)
     - x 19.692 to 157.452 um
   * - north, M5
     - ``core_rst_n``, ``core_clk``
     - x 157.548, 167.052 um
   * - north, M5
     - ``req_*`` (64)
     - x 172.908 to 218.700 um
   * - north, M5
     - ``cmd_*`` (98)
     - x 218.796 to 264.684 um
   * - north, M5
     - ``pd_*`` (67)
     - x 290.892 to 302.892 um
   * - north, M5
     - ``dec_*`` (85)
     - x 341.388 to 371.916 um
   * - south, M5
     - ``fl0_*`` to ``fl3_*`` (42 each)
     - x 16.860 to 89.532, 113.628 to 186.300, 210.396 to 283.068, 307.164 to 379.836 um
   * - west, M4
     - ``scan_in[15:0]``, ``scan_en``, ``scan_in[18]``
     - y 195.372 to 197.004 um
   * - west, M4
     - ``apb_*`` (82), ``pclk``, ``presetn``, ``test_mode``
     - y 198.348 to 217.260 um
   * - west, M4
     - ``scan_out[18:0]``
     - y 244.716 to 252.972 um
   * - west, M4
     - ``scan_in[16]``, ``scan_in[17]``
     - y 262.956 and 262.860 um

Each flash pin stands straight below the partition pin that it reaches
through its port buffer, on the same M5 track (all 168 checked), so the four
channels' pins repeat with the partitions' 96.768 um pitch. The chip's PHY for
channel n belongs south of the span of ``fl<n>_*``. The west pins are held to
the band from 195.32 um (the partitions' top edge and the SRAM halo) to the
core's north edge. Within it the pin placer put ``scan_in[16]`` and
``scan_in[17]``, the inputs of the top's own ``core_clk`` chains, at its north
end, about 46 um above the APB pins.

Against build H, the spans of ``axi_*``, ``req_*`` with ``cmd_*`` and
``core_rst_n`` are unchanged. Those of ``core_clk``, ``pd_*``, ``dec_*`` and
the flash pins moved by up to 2.88 um, and the west pins were placed again
inside the band above.

The top's LEF obstructs M1 to M9 over the whole outline, so the chip routes
nothing across a quad in the kit's nine metal layers. The quad's own M8 and M9
straps are its supply pins (see Power). The partition's LEF obstructs M1 to M5,
and the top routes over the partitions on M6 and M7.

Keep-outs inside the quad, which its LEF covers: no cells in the core margins,
placement blockages on the three channels between partitions (8.428 um each)
and on the 2.16 um strips at both ends of the partition row, up to the
partitions' north edge at 193.32 um, and a 2 um halo around each SRAM. Under
the partitions the core holds a band of seven rows (y 2.16 to 4.05 um) for the
flash port buffers. Outside the outline the quad needs room for its pin wires
on M4 and M5 on the north, south and west edges.

Power
-----

.. list-table:: Supply straps (build K, final DEF and LEF)
   :header-rows: 1

   * - grid
     - layers
     - straps
   * - supply pins of ``ftl_quad``
     - M8 (horizontal), M9 (vertical)
     - 1.6 um wide, each net every 20 um: VDD at 11.72 + 20k um, VSS at 8.52 + 20k um,
       13 M8 and 19 M9 straps per net over the core box. One more M8 strap of
       each net, 0.4 um wide, runs along the core's south edge (centre y = 2.996
       um for VDD, 3.476 um for VSS)
   * - inside the top
     - M1, M2 rails; M5, M6, M7
     - 0.12 um on a 2.16 um pitch, 0.288 um on 5.4 um, 0.544 um on 10.8 um
   * - over the partitions
     - M6, M7
     - down to the partitions' M5 straps, up to their edge
   * - supply pins of ``ftl_channel``
     - M5
     - 39 straps per net, 0.12 um wide on a 2.16 um pitch

The top grid is meant to be fed at bumps on a 40 um pitch, one of each net in
every 40 um square at a crossing of that net's M8 and M9 straps, which is how
the drop below was solved (70 bumps per net). Supply names are ``VDD`` and
``VSS``, one domain, 0.7 V typical.

The specification's 3% static drop is the quad's own, from the bump to the
cells, shared as 1% inside a partition and 2% in the top. Everything above the
bumps is the chip's. Of the 3%, the quad uses the figures below, so 1.13% of it
is unused on the worse rail. That margin is the quad's, not a share already
given to the chip.

.. list-table:: Static drop, typical corner, activity 0.2, 2 mW per SRAM (``own-ir-drop``, build K)
   :header-rows: 1

   * - level
     - power
     - VDD
     - VSS
     - share
   * - ``ftl_channel``
     - 56.4 mW
     - 0.337%
     - 0.313%
     - 1%
   * - ``ftl_quad`` (top, 70 bumps per net)
     - 312.7 mW *est.*
     - 1.486% *est.*
     - 1.557% *est.*
     - 2%
   * - together
     -
     - 1.823% *est.*
     - 1.870% *est.*
     - 3%

The top's power is that of the whole quad: its own cells (55.1 mW), the four
partitions and 16 SRAMs at 2 mW each.

Clocks
------

Every clock has a clock gate at the root of its tree. The insertion below is from
the top's clock pin to the clock pins of the registers and SRAMs, late
arrivals. For ``core_clk`` this is the window that the chip balances against the
decoder and the transaction layer, whose interfaces it times.

.. list-table:: Insertion from the quad's pins (build K: ``own-clock-tree-ftl_quad``, and the final-stage reports for the top alone and ``pclk``)
   :header-rows: 1

   * - clock
     - SS
     - FF
     - skew, SS
     - limit
   * - ``core_clk``, all 86,280 pins of the quad
     - 471.4 to 588.2 ps
     - 284.4 to 376.3 ps
     - 116.8 ps
     - 650 ps, skew 120 ps
   * - ``core_clk``, the top's own tree alone (14,068 pins)
     - 489.0 to 588.2 ps
     - 284.4 to 376.3 ps
     - 99.2 ps
     -
   * - ``pclk``, 141 pins
     - 214.3 to 219.9 ps
     - 133.9 to 142.2 ps
     - 5.6 ps
     -
   * - ``fl<n>_txclk``, tree / launch leaf
     - 237.2 to 266.6 / 264.8 to 266.7 ps
     - 150.2 to 160.6 / 165.1 to 166.7 ps
     - 28.8 / 1.2 ps
     - 380 ps, skew 60 ps
   * - ``fl<n>_rclk``, tree / capture leaf
     - 211.6 to 230.5 / 107.0 to 109.0 ps
     - 123.1 to 130.1 / 53.7 to 55.4 ps
     - 18.4 / 1.4 ps
     - 380 ps, skew 60 ps

The ranges of the flash clocks cover all four channels. The receive capture
flops are clocked about 100 to 125 ps before the rest of ``rclk`` at SS on
purpose (flow document, section Clock tree and routing), so they have their own
line. Inside each partition ``core_clk`` spreads by 46.3 ps at SS, against its
60 ps limit.

.. list-table:: Root clock gates
   :header-rows: 1

   * - clock
     - gate
     - open while
   * - ``core_clk``, top
     - ``u_clkrst.u_core_root_gate``
     - any unit of the top reports work, or the core reset is active
   * - ``pclk``
     - ``u_clkrst.u_pclk_root_gate``
     - an APB access or bridge transfer is in progress, or ``presetn`` or the core reset is active
   * - ``core_clk``, partition
     - ``u_chan<n>/u_clkrst.u_root_gate``
     - any input valid, input register, unit or flash-side status holds work, or the reset is active
   * - ``txclk``, ``rclk``
     - ``u_chan<n>/u_flash_if.u_tx_root_gate``, ``u_rx_root_gate``
     - the sequencer or the receive side has work, or its reset is active
   * - ``txclk_fwd``
     - ``u_chan<n>/u_flash_if.u_tx_launch.u_forward_gate``
     - always: its enable is tied high, and the gate only matches the launch
       flops' clock path, so the forwarded clock runs in reset and when idle

The ``core_clk`` and ``pclk`` root gates open one edge after their registered
enable, and the port registers and gate-enable logic hang on ungated branches,
so a transfer that arrives on an idle block is taken in its first cycle. The
SRAM clock pins are on the ungated ``core_clk`` branch. With ``test_mode`` = 1
every clock gate is open and every reset synchronizer passes its raw reset
through, so scan controls the resets.

Idle and full-load standard-cell power, the third of the delivered figures
below, come from the bench's ``workload`` run on the routed netlists of both
levels.

Resets
------

Each domain has its own active-low reset, asserted asynchronously and released
through a two-flop synchronizer in that domain. The interface document, section
Resets, gives what each does alone. In short:

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - alone, it
   * - ``core_rst_n``
     - 200 ns
     - clears the map cache (a sweep of 256 sets after release), every queue, slot, MSHR and credit, the registers (``ENABLE`` 0) and every channel's transmit and receive domains, and sets ``STATUS.CORE_RESET``
   * - ``presetn``
     - 200 ns
     - resets the APB bridge and the ``pclk`` domain and sets ``STATUS.CORE_RESET``. Registers keep their values
   * - ``fl<n>_txrst_n``
     - 40 ns
     - resets channel n's transmit domain. Operations in flight complete as aborted, while queued reads and slots stay
   * - ``fl<n>_rxrst_n``
     - 40 ns
     - resets channel n's receive domain. Reads in their data-out end with status 1

No port accepts a transfer while the logic behind it is in reset. Power-up, as
the project's four-state reset check runs it (``reset-x-*``, documented in the
gate-level checks):

1. Run every clock. Assert all resets together before the first clock edge.
2. Release the eight channel resets after at least 40 ns, ``core_rst_n`` and
   ``presetn`` after at least 200 ns, in any order.
3. Wait for ``STATUS.SWEEP_DONE``, write ``MAP_BASE``, the busy times and
   ``XFER_WORDS``, clear ``STATUS.CORE_RESET``, then set ``CTRL.ENABLE``.

Every die is polled with status reads before its first operation, so the first
reads on a channel start only after its dies answer ready.

Port budgets
------------

The constraints document gives the budgets, and the specification's section
Timing budgets derives them. Each core-clock and APB budget is the time outside
the quad, counted from the mean clock arrival at the quad's registers, which
lies inside the insertion window above. The hand-off SDC names the register
nearest that mean at each corner (``set_input_delay -reference_pin``), so the
chip times the port from that register's clock pin. In build K's hand-off SDC
these are:

.. list-table:: Reference registers of the port budgets (``build/handoff/ftl_quad/ftl_quad_func_*.sdc``)
   :header-rows: 1

   * - clock
     - SS and TT
     - FF
   * - ``core_clk``
     - ``u_cpl_queue.g_landing[1].landing[0]$_SDFFE_PP0P_``
     - ``u_bound2.cw_word_first[13]$_DFF_P_``
   * - ``pclk``
     - ``u_clkrst.u_pclk_core_reset.stage2$_DFF_PN0_``
     - the same

.. list-table::
   :header-rows: 1

   * - ports
     - outside the quad
     - reference
   * - ``req_*``
     - 410 ps
     - ``core_clk``, mean arrival
   * - ``cmd_*``, ``pd_*``
     - 365 ps
     - ``core_clk``, mean arrival
   * - ``dec_*``
     - 455 ps
     - ``core_clk``, mean arrival
   * - ``axi_*``
     - 500 ps each way
     - ``core_clk``, mean arrival
   * - ``apb_*``
     - 4 ns
     - ``pclk``, mean arrival
   * - scan ports, functional mode
     - 100 ps (nothing outside uses them)
     - the chain's clock
   * - every port in shift
     - 4 ns
     - the port's domain clock

The ready outputs count in their interface's budget. Every port of the top that
switches has a buffer of its own next to the pin, and every core-clock port a
register behind it. The budgets hold for the driver and load that the
constraints assume at every port, a ``BUFx2_ASAP7_75t_R`` driver and 4 fF.

.. list-table:: Slack of the quad's own side (build K: final stage and read-back for the top alone, the top's whole sign-off run, ``own-flat-timing`` over the hierarchy)
   :header-rows: 1

   * - check
     - top alone
     - sign-off, top
     - over the hierarchy
   * - setup, SS, functional
     - +4.1 ps at the forwarded-clock outputs, +10.9 ps on ``core_clk`` *est.*
     - +4.1 ps *est.*
     - +8.7 ps *est.*
   * - hold, FF, functional
     - +2.9 ps on ``pclk``, +4.3 ps on ``core_clk`` *est.*
     - +4.1 ps *est.*
     - +4.3 ps *est.*
   * - hold, SS, functional
     - +8.5 ps *est.*
     - +8.6 ps *est.*
     - +20.8 ps *est.*
   * - setup, SS, shift
     - +175.5 ps
     - +194.4 ps
     - +148.9 ps
   * - hold, FF, shift
     - +2.9 ps
     - +4.1 ps
     - +4.3 ps

Sign-off times the top on the partition's Liberty views with its own
extraction, so its figures differ a little from the flow's.

Flash pins
----------

Each channel's flash pins are timed against its own clocks at the quad's pins.
Received data (``fl<n>_rx_dq``, ``fl<n>_rx_dv``) must be stable from 200 ps
before to 200 ps after each rising edge of ``fl<n>_rclk`` at the pins. Driven
outputs (``fl<n>_tx_dq``, ``fl<n>_tx_ctrl``) change within 100 ps of the rising
edge of ``fl<n>_txclk_fwd`` at its pin, which the quad drives from ``txclk``
through a clock gate and buffers beside the launch flops. Each flash port,
clocks included, passes one ``BUFx2`` port buffer straight above its pin. The
PHY sees each channel's pins as one source-synchronous group, and the chip must
keep the group's wires matched between the quad's pins and the PHY.

.. list-table:: Flash pins, over the four channels (build K: ``own-rx-window-ftl_quad``, ``own-flat-timing``, ``own-tx-skew-ftl_quad``)
   :header-rows: 1

   * - figure
     - SS
     - FF
     - limit
   * - receive: data delay less capture-clock insertion, 17 bits
     - -54.4 to -46.5 ps
     - -23.8 to -21.3 ps
     - -175 to +100 ps
   * - receive: setup / hold slack from the pins, flat
     - +171.0 / +116.4 ps
     - hold +151.5 ps
     - no negative slack
   * - transmit: 20 outputs against the forwarded edge at the pins
     - -33.2 to +7.8 ps
     - -17.5 to +4.5 ps
     - within 100 ps

Delivered figures
-----------------

.. list-table:: Delivered figures (build K's own checks)
   :header-rows: 1

   * - figure
     - limit
     - measured
     - check
   * - rx spread per channel, SS / FF
     - 80 ps
     - 7.5, 7.5, 7.5, 7.3 / 2.4, 2.3, 2.4, 2.3 ps (channels 0 to 3)
     - ``make own-rx-window-ftl_quad``
   * - tx against the forwarded clock at the pins, per channel, SS / FF
     - 100 ps
     - -32.9 to +7.8, -32.8 to +7.8, -33.0 to +7.8, -33.2 to +7.4 / -17.4 to +4.5,
       -17.3 to +4.5, -17.4 to +4.5, -17.5 to +4.3 ps (channels 0 to 3)
     - ``make own-tx-skew-ftl_quad``
   * - idle over full-load standard-cell power, typical corner
     - 15%
     - 12.3% (6.151 of 50.213 mW)
     - ``make idle-power-quad``

The idle ratio takes full load from the workload run's load window (2030.7 to
2845.1 ns), in which 896 hits arrive at one a core cycle while all four
channels stream codewords, and idle from its idle window (9272.4 to 11272.4
ns), 2 us with every clock running and no traffic after the block has been
reset and enabled again (bench ``+test=workload``, seed 1, on the routed
netlists of both levels). SRAM power is left out of both. Of the idle power the
top draws 3.017 of 20.444 mW (14.8%) and each partition 0.783 of 7.43 to 7.46 mW
(10.5%).

Scan and test
-------------

In shift every clock runs at 100 MHz, ``scan_en`` and ``test_mode`` are 1, every
reset is held released, and each domain shifts its own chains on its own clock.
In functional mode ``scan_en`` and ``test_mode`` are 0. Data enter at
``scan_in[k]`` and leave at ``scan_out[k]``.

.. list-table:: Chains (``scan-shift-ftl_quad``, build K)
   :header-rows: 1

   * - chains
     - clock
     - flops each
     - data at ``scan_out``
   * - 0 of ``u_chan<n>`` (top 4n)
     - ``core_clk``
     - 8,995
     - inverted
   * - 1 of ``u_chan<n>`` (top 4n + 1)
     - ``core_clk``
     - 8,996
     - as shifted in
   * - 2 of ``u_chan<n>`` (top 4n + 2)
     - ``fl<n>_txclk``
     - 193
     - inverted
   * - 3 of ``u_chan<n>`` (top 4n + 3)
     - ``fl<n>_rclk``
     - 1,126
     - as shifted in
   * - 16
     - ``core_clk``
     - 7,031
     - inverted
   * - 17
     - ``core_clk``
     - 7,031
     - inverted
   * - 18
     - ``pclk``
     - 133
     - inverted

All 19 chains shifted random data through exactly their length in the routed
netlists, over 9,252 shift cycles with no mismatch. Every one of the top's
14,195 scan flops is on a chain. Synchronizer flops and the flops with an
asynchronous reset are on no chain. The longest chain needs 8,996 shift
cycles, 90 us at 100 MHz.

Views
-----

``make handoff`` writes release 1.1's set into ``build/handoff/ftl_channel`` and
``build/handoff/ftl_quad``, from the ECO's databases in ``build/eco1``. Its
manifest, ``build/handoff/MANIFEST.txt``, names the release and lists each file
with its level, view, corner or mode, size and SHA-256, the commit and whether
the tree was clean, and the content stamps of the ECO stages that made it (each
level's ECO final stage and views). ``make handoff-1.0`` writes release 1.0's
set in the same form from the frozen databases into ``build/handoff-1.0``, and
``make handoff-read-1.0`` reads that one back. Both sets list 32 views.

.. list-table::
   :header-rows: 1

   * - view
     - files, per level
     - made from, in release 1.1
   * - layout
     - ``NAME.gds``, ``NAME.def``
     - the ECO's final database; the top's GDS holds the partition ECO's
   * - abstract
     - ``NAME.lef``
     - the ECO's final database (``make eco1-views-ftl_channel`` and ``make
       eco1-views-ftl_quad``)
   * - timing
     - ``NAME_slow.lib``, ``NAME_fast.lib``, ``NAME_typical.lib``
     - the same database with its SPEF, each corner in a session of its own,
       from the functional constraints without driving cells; the top's with
       the partition ECO's views
   * - netlist, parasitics
     - ``NAME.v``, ``NAME.spef``
     - the ECO's final stage; one extraction, since ASAP7 has one set of rules
   * - constraints
     - ``NAME_func_CORNER.sdc``, ``NAME_shift_CORNER.sdc``, CORNER slow, fast, typical
     - the mode's constraints read on the ECO's final layout at that corner and
       written out
   * - the partition's views in the top's set
     - ``ftl_channel.lef``, ``ftl_channel_*.lib``
     - the partition ECO's views, which the top's ECO was built and timed with

The corners are SS (0.63 V, 100 C) for setup, FF for hold and TT for power. The
SDC is written per corner because each port budget refers to the register
nearest the mean clock arrival of that corner. Written once with both corners
loaded, one register served both, and the top's ``core_clk`` hold at FF read
3.3 ps more than the final stage.

For chip integration the two sets differ only inside the outline. Both LEF
files of 1.1 are byte for byte those of 1.0, and the top's six SDC files are
too. In the partition's SDC the budgets are the same, but the ``core_clk``
port budgets refer to ``u_read_queue.g_die[7].g_entry[16].stored[14]`` in
place of ``u_read_queue.g_die[3].head_stored[13]``, since the ECO's new flops
move the mean arrival. The Liberty files carry the ECO's timing.

``make handoff-read`` reads every view of the set back in fresh sessions, from
the hand-off folder alone, into ``build/handoff_read/summary.txt``, and compares
the functional timing with the final stage of the build that the set came
from. It fails when the manifest names another release. Both sets passed
every item. The 1.1 set is from ``make handoff`` (294 s, the top's views and
both levels' SDC written) and ``make handoff-read`` (44 s) at baf8717, on the
ECO databases as ``make eco1-ftl_channel eco1-ftl_quad`` rebuilt them there on a
copy of the main build. Their DEF, netlist and SPEF are byte for byte those of
the main build, and the GDS differ only in their time stamps. The 1.0 set is
from ``make handoff-1.0`` and ``make handoff-read-1.0`` (47 s and 41 s) on the
same build, and gives build K's figures.

.. list-table:: Read-back (``build/handoff_read/summary.txt``, ``build/handoff_read-1.0/summary.txt``)
   :header-rows: 1

   * - what was read
     - release 1.0
     - release 1.1
   * - the top's netlist and SPEF with the partition's LEF and Liberty, the
       project's functional constraints
     - setup +4.1 ps (SS), hold +2.9 ps (FF) *est.*, equal to the final stage
       in all 15 clock groups
     - setup +3.3 ps (SS), hold +2.9 ps (FF) *est.*, equal to the ECO's final
       stage in all 15 clock groups
   * - the same with the hand-off SDC, func, SS / FF / TT
     - setup +4.1 ps, hold +8.5 ps (SS) and +2.9 ps (FF), equal to the final
       stage; TT setup +20.7 ps, hold +11.7 ps *est.*
     - setup +3.3 ps, hold +8.5 ps (SS) and +2.9 ps (FF), equal to the final
       stage; TT setup +20.7 ps, hold +11.7 ps *est.*
   * - the same, shift, SS / FF
     - setup +175.5 ps, hold +20.8 ps (SS) and +2.9 ps (FF)
     - setup +175.7 ps, hold +20.7 ps (SS) and +2.9 ps (FF)
   * - the partition's netlist, SPEF and hand-off SDC, func, SS / FF
     - setup +29.4 ps, hold +19.5 ps (SS) and +10.8 ps (FF), equal to the
       final stage in all 5 groups
     - setup +25.6 ps, hold +19.5 ps (SS) and +10.8 ps (FF), equal to the
       final stage in all 5 groups
   * - the same, shift, SS / FF
     - setup +148.9 ps, hold +19.5 ps (SS) and +10.8 ps (FF)
     - setup +149.6 ps, hold +19.5 ps (SS) and +10.8 ps (FF)
   * - every session
     - no error, no loaded driver without parasitics
     - the same
   * - each LEF with its three Liberty files
     - ``ftl_quad`` 1,018 signal pins and ``ftl_channel`` 410, the same in the
       LEF and every Liberty
     - the same
   * - ``ftl_channel.gds`` in KLayout
     - top cell ``ftl_channel``, 223 cells, every one with shapes, extent 0 to
       88.340 x 189.000 um, equal to the LEF outline
     - the same with 259 cells
   * - ``ftl_quad.gds`` in KLayout
     - top cell ``ftl_quad``, 321 cells, extent 0 to 391.608 x 267.300 um,
       equal to the outline; ``ftl_channel`` placed 4 times; the SRAM cells
       ``fakeram7_256x34`` and ``fakeram_256x64`` are empty
     - the same with 373 cells

The kept bad cases still fail as expected on the same build: ``make
handoff-bad`` (an empty fast Liberty of the partition stops the packer and no
set is written) and ``make handoff-read-bad`` (the 3.3 ps hold difference of
the first hand-off SDC fails the read-back). ``make handoff-read
HANDOFF_RELEASE=1.0`` on the 1.1 set stopped at the manifest's release, as it
should.

Sign-off status
---------------

**The quad is not signed off.** Build K's ``make signoff`` ran the whole
sign-off of the partition and then of the top, on the same GDS, and then the
project's own checks. The partition passed. The top's run ended SIGNOFF OPEN
with its mutant check under the bar, which is the one row of
``signoff/pending``. ``make signoff`` asks for SIGNOFF PASS at both levels, so
it fails on this run. Release 1.0 is made from build K with this miss listed
(README, section Release 1.0). With the release bars, which let no item stay
open, ``signoff run --release`` on build K gave SIGNOFF PASS at the partition
(28 checks) and SIGNOFF FAIL at the top (29 passed, mutants failed).

.. list-table:: Whole runs of build K (``build/signoff-results.txt``, ``build/signoff/NAME/report.json``)
   :header-rows: 1

   * - level
     - verdict
     - checks
     - open or failed
     - run time
   * - ``ftl_channel``
     - SIGNOFF PASS
     - 27 passed, 7 not applicable
     - none
     - 2,099 s
   * - ``ftl_quad``
     - SIGNOFF OPEN (not signed off)
     - 28 passed, 5 not applicable, 1 open
     - mutants: the bench catches 24 of 30 mutants (80%, bar 85%). The 16 of
       20 in control logic pass their bar of 70%
     - 4,314 s
   * - own checks
     - pass
     - 16 of 16 passed
     - none
     -

.. list-table:: Main figures of the whole runs
   :header-rows: 1

   * - check
     - ``ftl_channel``
     - ``ftl_quad``
   * - slack
     - 36 of 36, setup +34.7 ps (SS), hold +10.8 ps (FF)
     - 42 of 42, setup +4.1 ps (SS, at ``fl1_tx_dq[15]``), hold +4.1 ps (FF) *est.*
   * - electrical
     - 13 of 13
     - 13 of 13, no port without a buffer
   * - clocks, worst register clock pin slew at TT (limit 60 ps)
     - 22 of 22, 46.5 ps
     - 16 of 16, 50.3 ps
   * - gate-level simulation
     - 24 of 24
     - 24 of 24
   * - coverage, lines / branches
     - 97.4% / 95.9%
     - 98.2% / 97.2%
   * - mutants, all / control logic
     - 26 of 30 / 17 of 20
     - 24 of 30 (open) / 16 of 20
   * - DRC
     - no violation in the 36 of 171 windows drawn
     - no violation in the 216 of 1,080 windows drawn
   * - LVS
     - 7 of 7
     - 7 of 7, the SRAMs taken as their LEF pins, the partition traced to its pins
   * - static drop (sign-off's own check), worse rail
     - 0.109%
     - 0.876% *est.*

The top's six surviving mutants and why none shows at a port are in the
verification document, section Mutants. The rules that only a partition's pins
show (the 7-cycle hit latency, age order across dies) are checked by ``make
bench-hit-latency`` and ``make bench-arbiter``, outside the sign-off's runs.

What the whole runs leave out, by their own notes: DRC judges only the windows
it draws, and leaves aside the markers of the rules that stock blocks break too
(28,144 in the partition, 219,569 at the top). ASAP7 has no LVS deck, so LVS
traces metal and vias to the cells' pins and extracts no device. The kit has no
antenna rules. Equivalence is proved with ``scan_en`` and ``test_mode`` at 0.
The top is timed on the partition's Liberty views, not flat, which the own flat
check covers. The bench's runs took 53 s (partition) and 42 s (top) against
the sign-off's aim of 40 s. Every own check passed, with the same figures as on
the main build at 28a3166.

Rebuilding
----------

Build K was made from a clean checkout, with the tools named in the README of
``tools/``, by::

   make signoff        # both levels to GDS and views, sign-off of both, make own-checks
   make handoff        # views, SDC of each mode and corner, and the manifest
   make handoff-read   # read-back into build/handoff_read

``FLOW_THREADS`` is 8 unless set, and runs repeat exactly only at the same
thread count. In ``make signoff`` the layout stages of build K took 134 s for
the partition (placement 38.6 s, clock tree 34.7 s, global route 10.3 s,
detailed route 32.9 s, final stage 17.7 s) and 342 s for the top (71.8, 62.3,
95.0, 72.9 and 39.6 s), by the stage times in its log. Synthesis and the views
are not timed there. The whole sign-off then took 2,099 s for the partition and
4,314 s for the top. On the built layouts ``make handoff`` took 47 s and ``make
handoff-read`` 46 s. ``make handoff-bad`` checks that an empty view stops
the packer, and ``make handoff-read-bad`` that the read-back fails on the
summaries of the first hand-off SDC, whose FF hold differed from the final
stage by 3.3 ps. CI runs both. Each table above names the target that
refreshes it.

Known limitations
-----------------

- The quad is not signed off. The top's whole run on build K is SIGNOFF OPEN
  on its mutant check (see Sign-off status). In release 1.1 the top's whole
  run is SIGNOFF OPEN on its mutant share over all modules (25 of 30, bar
  26), and its hold at sign-off is +1.3 ps, against +4.7 ps before the
  functional fixes.
- The SRAMs have typical views only, so timing through them and the drop are
  estimates, and the GDS holds them as empty cells. The chip's layout must
  take the SRAM macros' own layouts by their cell names.
- The three Liberty files of a level share one library name (``ftl_channel``,
  ``ftl_quad``), so a session that loads several corners must load them as
  separate corners.
- Release 1.0 only: the 7-cycle rule for a hit load counts from the edge that
  moves the request out of the skid entry, not from the pin handshake (design
  review, row P1), lookups wait behind a map update that waits for a
  write-tracking entry (row P2), and the arbiter's read and work picks have no
  fallback when arrival stamps wrap (row A3). Release 1.1 fixes all three (see
  Changes in release 1.1).
- A waiter whose map line is evicted again before it replays fetches the line
  once more. Whether that can repeat without bound under adversarial traffic is
  open (specification, section Lookup pipeline; design review, row F4).
- In release 1.0 an erase waits in the command router while loads of its die
  keep arriving, and every later command of the quad waits behind it, so a
  steady read load of one die can hold programs and erases of all four
  channels (design review, row F1); release 1.1 fixes it (row X4).
- In release 1.0 ``axi_rready`` and ``axi_bready`` are 1 in the first cycle of a
  core reset, so a response offered on that edge is taken while the units
  behind them reset (design review, row F2); release 1.1 fixes it (row X6).
- The top's mutant check is under its bar: on build K the bench catches 24 of
  30 mutants (80%, bar 85%) and 16 of 20 in control logic. The six survivors
  are judged by reading and private runs, and none is proved harmless.
- Margins are thin: ``core_clk`` skew over the hierarchy is 116.8 ps of 120 ps,
  the top alone holds +2.9 ps at FF and flat setup +8.7 ps. The top's gated
  clock branches grow in routing past the tree's estimates, and the flow
  answers that by repair after routing (runs record 21), not at its cause.
- ``scan_in[16]`` and ``scan_in[17]`` lie at the north end of the west edge,
  apart from the other west pins.
- The bench's twelve runs took 53 s at the partition and 42 s at the top in
  build K's whole runs, over the sign-off's aim of 40 s.
- In release 1.1 the ``core_clk`` skew over the hierarchy is 119.4 ps of
  120 ps (runs record 23), against 116.8 ps in release 1.0.
- Release 1.1 has not been made. ``make signoff`` has not run on a clean
  checkout, nor ``signoff run --release`` at either ECO level, so its figures
  come from the whole runs on the main build.
