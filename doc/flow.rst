Implementation flow
===================

Both levels go through the same stages, the partition ``ftl_channel`` first and
then the top ``ftl_quad``, which places four copies of the partition from its own
LEF and Liberty views. Synthesis writes a flat netlist, and the layout runs in
OpenROAD-flow-scripts (ORFS) from that netlist, with our own floorplan, power grid
and scan scripts in its hooks. The tool commands and make targets are described in
the README of ``tools/``.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - script
     - what it does
   * - synthesis
     - ``tools/synth.tcl``
     - reads the level's RTL list from ``designs/NAME.json`` and the functional
       SDC, maps to the LVT, RVT and SLVT cells at the slow corner, keeps every
       register under its own name and polarity and keeps the RTL's clock gates;
       at the top the partition is a black box
   * - floorplan
     - ``flow/floorplan.py``
     - sizes the core from the netlist's area, places the pins by port name
       and the macros by master name, and writes ``floorplan.mk``, ``pins.tcl``
       and ``macros.tcl`` for the flow
   * - scan swap
     - ``flow/scan_swap.tcl``
     - after the floorplan, turns each ``DFFHQNx1..3`` into the ``SDFHx1..3`` of
       the same threshold and ties its SE pin to ``scan_en``
   * - power grid
     - ``flow/NAME/pdn.tcl``
     - rails and straps of each level, with macro grids for SRAMs and partitions
   * - receive-clock region (partition)
     - ``flow/ftl_channel/rclk_region.tcl``
     - before global placement, holds every register and clock gate behind
       ``rclk`` (but the capture flops) in a box above the ``rclk`` port; the
       box is lifted again after global placement
   * - global placement
     - flow
     - routability-driven placement at the level's density
   * - port buffers (top)
     - ``flow/ftl_quad/port_buffers.tcl``
     - before global placement, a kept buffer at every port that switches,
       fixed on the free site nearest its pin; after it, input buffers sized
       for their placed loads and the scan ports' buffers
   * - scan stitch
     - ``flow/NAME/scan.tcl``, ``flow/scan_stitch.tcl``
     - after global placement, orders the scan flops of each clock by location
       and joins them from ``scan_in[k]`` to ``scan_out[k]``
   * - repair and detailed placement
     - flow
     - buffers long and heavily loaded nets (``scan_en`` among them) and
       legalizes
   * - after the clock tree
     - ``flow/post_cts.tcl``
     - reads the constraints again once the tree exists, since the port budgets
       count from the mean clock arrival, then repairs timing and legalizes;
       the flow's own repair at this step is off
   * - partition views
     - flow
     - the partition's LEF and its slow and fast Liberty from the placed
       database, each corner in a session of its own
   * - floorplan check
     - ``flow/check_floorplan.py``
     - holds the placed DEF and the flow's settings to the floorplan and scan
       targets of the specification

Floorplan
---------

The partition's core gets the area of its scan netlist over 68%. Flops are
counted at the size of their scan twins, and 3% is added for taps, tie cells and
repair buffers, which is what the first placements added. The aspect ratio is
that of the planned 85 x 175 um, and the core margin is 2.16 um. Flash pins
(``rx_*``, ``tx_*``, the clocks and resets of the flash side) are on the south
edge, and the core-side, scan and test pins on the north edge, all on M5 inside
the margin, so that they stay clear of the M5 supply straps.

The top's core is as wide as the row of partitions with their channels and a
2.16 um gap at each end. Each partition's origin lies on the site grid and on
the M5 track grid (a multiple of 0.432 um), so that its M5 pins lie on the
top's tracks, and the channels come out at 8.424 um. Its height follows from 62% utilization, counted as the
specification defines it. That is the top's cells (grown by 12%, as measured in
the first top placement) and SRAMs over the core area less the partitions. The
partitions sit in R0 4.32 um above the die's south edge. The core reaches 2.16
um lower, so that a band of eight rows lies under the partitions for the flash
ports' buffers (section Port buffers); the row right under each partition is
cut, since its upper rail would touch the partition's own rails. The sixteen SRAMs stand in one
row along the north edge, in facing pairs. Each way's tag SRAM is mirrored (MY),
so its pins face east, and its data SRAM stays in R0, so its pins face west,
with a 12 um channel between them for the compare. Bank 0 is west of the centre
and bank 1 east. The SRAM pins lie on M4 at steps of 0.048 um from the macro's
origin, so the row's y origin is a multiple of that M4 track pitch (208.704 um). The north pins are assigned by prefix to stretches of the edge:

.. list-table::
   :header-rows: 1

   * - pins
     - share of the north edge, from the west
     - logic below
   * - ``axi_*``
     - 0.04 to 0.40
     - miss and write-through units
   * - ``core_clk``, ``core_rst_n``
     - 0.40 to 0.44
     - clock and reset control
   * - ``req_*``, ``cmd_*``
     - 0.44 to 0.68
     - lookup pipeline and command router
   * - ``pd_*``
     - 0.68 to 0.78
     - program-data router
   * - ``dec_*``
     - 0.78 to 0.96
     - codeword merge

Each flash pin ``fl<n>_*`` is fixed on the south edge straight below the pin
of ``u_chan<n>`` that it feeds, on the same M5 track, so that its wire crosses
the core margin without a jog. APB, scan and test pins are on the west edge
above the partitions, beside the rows of the north strip that hold their
buffers. A port that no prefix names stops the floorplan.

Macros get a 2 um halo, which the tap insertion also keeps free of rows. The
SRAMs are found by master name, and bank and way come from their instance paths.

Port buffers
------------

Sign-off wants a buffer or pad between every port that switches and the logic
it meets, and a partition's pin counts as logic. The flow's own port buffering
stays off, since it would put a flash port's buffer wherever a row is free.
Our script inserts one kept buffer per port before global placement and fixes
it on the free site nearest its pin.

.. list-table::
   :header-rows: 1

   * - ports
     - buffer
     - where
   * - flash data, control, resets and clocks (``fl<n>_*``, 168)
     - ``BUFx2``, the same for data and clocks
     - in the band under the partition, straight above the port, at most
       0.26 um off the pin's track
   * - core-clock, APB and test inputs
     - ``BUFx2`` to ``BUFx6f``, sized after global placement for the wire to
       their loads
     - on the site nearest the pin; along the north edge this is often the
       mouth of an SRAM pair's channel, up to 23 um from the pin
   * - core-clock and APB outputs
     - ``BUFx2``, which drives only the port's 4 fF
     - as the inputs
   * - ``scan_in``, ``scan_out``
     - as the other inputs and outputs, once the chains are joined
     - beside the west pins

``core_clk`` and ``pclk`` feed their trees, and ``scan_en`` and ``test_mode``
are constant in both modes, so they get none. The flash clocks need none for
sign-off but get one anyway: each receive bit then passes the same cell as
``rclk``, and the receive window of the partition holds at the top. The
forwarded clock passes the same cell as the transmit bits.

The band is blocked during global placement, so that the top's logic does not
spread into it, and opened again afterwards, because the legalizer refuses
fixed cells under a blockage. The macro placer may add soft blockages of the
2 um placement halo around fixed macros when it expects crowded wires. Around
a partition that blockage covers the band, so it is removed with the row halo
script (``flow/ftl_quad/partition_halo.tcl``).

Power grid
----------

.. list-table::
   :header-rows: 1

   * - level
     - layers
     - straps
   * - partition
     - M1 and M2 rails, M5
     - 0.12 um pairs on a 2.16 um pitch; the M5 straps are the supply pins
   * - top
     - M1 and M2 rails, M5, M6, M7
     - 0.12 um on M5 (2.16 um pitch), 0.288 um on M6 (5.4 um), 0.544 um on M7
       (10.8 um)
   * - top
     - M8, M9
     - 1.6 um over the whole die, each net every 40 um on the bump pitch
   * - top, over partitions
     - M6, M7
     - down to the partitions' M5 straps
   * - top, over SRAMs
     - M5
     - across the SRAMs' M4 supply bars, joined to M6

The top's M6 and M8 offsets count from the core's south edge, 2.16 um below
the partitions, so the straps stand where they stood before the band was
added. The vias between M6 and M7 and between M8 and M9 get an explicit cut pitch,
because the default arrays break the kit's cut spacing. M8 and M9 get the
resistance of the extraction rules before the final report, since the platform
leaves it at zero.

The partitions' 2 um halos cut the rows around them in the tap step, and the
grid script removes them before the grid is built. The grid generator keeps
its straps out of a halo too, so with the halos left in place the rows along
the partitions' north edge reached M6 and M7 only 4 to 6 um further north.
That is where the top's VSS drop peaked on the build of 5935046 (14.2 mV,
2.029% against the top's 2.0% share). With the straps down to 0.9 um from
the partitions' edge the same layout read 1.843%, and with the M5 straps at
the partitions' 2.16 um pitch in place of 4.32 um, 1.614% (runs record 20).

Scan
----

.. list-table::
   :header-rows: 1

   * - level
     - chain
     - clock
   * - ``ftl_channel``
     - 0, 1
     - ``core_clk``
   * - ``ftl_channel``
     - 2
     - ``txclk``
   * - ``ftl_channel``
     - 3
     - ``rclk``
   * - ``ftl_quad``
     - 4n + k
     - chain k of ``u_chan<n>``
   * - ``ftl_quad``
     - 16, 17
     - ``core_clk``
   * - ``ftl_quad``
     - 18
     - ``pclk``

The clock of a flop is found by tracing its clock pin back through clock gates
and buffers to a port. The flops of a clock with two chains are cut into a west
and an east strip, and each chain runs north to south in rows, turning at each
end. Since ``SDFHx1`` has only QN, data is inverted at every stage of a chain.
Synchronizer flops (instances of modules with ``sync`` as a word of their name)
keep their plain flops and stay out of the chains, so no chain ends on a first
synchronizer stage. Flops with an asynchronous reset have no scan twin and stay
as they are too. The tie cells that the RTL puts on ``scan_out`` are removed
when the chains are joined.

Once the clock tree is built, ``flow/scan_reorder.tcl`` regroups each chain so
that the flops of one leaf net follow each other, ahead of hold repair. A chain
keeps its flops, its first flop and its last four; the leaves follow in the
order of their flops' mean place in the old chain, so the walk by location
stays. In the location order three of every four shift paths joined two leaves,
and every hold buffer on a shift path sat on such a pair, since two flops of one
leaf see the same clock edge. After the change a chain of 8,803 flops crosses
between leaves about 610 times instead of about 6,900 (runs record 13).

First runs
----------

A full run of both levels from an empty build folder, on the RTL of the day
and 8 threads, took 2.5 minutes and gave the figures below. Synthesis time is
CPU time. Timing was not judged at this stage.

.. list-table::
   :header-rows: 1

   * - level
     - synthesized cells
     - registers
     - placed cell area
     - utilization
     - die
     - synthesis
     - placement
   * - ``ftl_channel``
     - 42,812
     - 18,806
     - 9,774 um2
     - 68.0%
     - 87.9 x 176.6 um
     - 19 s
     - 37 s
   * - ``ftl_quad``
     - 56,589 with the partitions and SRAMs
     - 13,786
     - 10,966 um2 and 8,618 um2 of SRAM
     - 63.6%
     - 388.8 x 253.3 um
     - 24 s
     - 51 s

On the partition, the clock tree step with the repair after it took 40 s.
Its estimate at the slow corner went from -398 ps of worst setup slack before
the repair to +2 ps after it, with 528 hold buffers. The ``core_clk`` tree had
308 to 321 ps of insertion. These are placement estimates, not sign-off
figures.

The top's cell area grows by about 12% in placement, against 3% in the
partition. Repair puts some 16,000 buffers on the long nets between the SRAM
row, the north pins and the partitions. With the partition's allowance the top
came out at 66% in an earlier run.

Partition timing at placement
-----------------------------

We judge the partition after detailed placement at the slow corner, with ideal
clocks, placement parasitics, the scan flops and clock gates in, 5% OCV and the
uncertainty of the specification's section Timing budgets. The transmit outputs
(group ``txclk_fwd``) are left out, since they are timed against the forwarded
clock, whose own latency is missing while clocks are ideal.

.. list-table::
   :header-rows: 1

   * - RTL and placement
     - ``core_clk``
     - ``rclk``
     - ``txclk``
     - cells, registers
     - utilization
   * - first RTL, routability-driven placement
     - -508 ps
     - -43 ps
     - +155 ps
     - 42,812, 18,806
     - 67.9%
   * - first RTL, timing-driven placement
     - +32 ps
     - +60 ps
     - +306 ps
     - 42,812, 18,806
     - 68.5%
   * - RTL below, routability-driven placement
     - -169 ps
     - +93 ps
     - +274 ps
     - 42,439, 19,037
     - 67.9%
   * - RTL below, timing-driven placement
     - +85 ps
     - +88 ps
     - +363 ps
     - 42,439, 19,037
     - 68.3%

Slack is the worst setup slack of each clock. With routability-driven placement
alone, the last four versions of the RTL read between -88 and -237 ps: the
arbiter's decision loop spread over the block and crossed it up to four times.
Most of the first run's deficit came from placement, and the partition's global
placement is now timing-driven as well.

The RTL shortens the worst cones. The arbiter's grant goes straight back to the
die states, and the operation register, queue pop, slot updates, grant-order
push and read credit act on a grant register one cycle later. The die states,
the holds, the grant-order room and the timer flags that the decision reads come
from flops, and the die timer runs on leaf clock gates. Status words and
sequencer events reach the die control one cycle after they leave their FIFOs,
the completion pick is registered, the program order of the slots shifts so that
its head is a flop, and the age matrix registers the front stamps before the
compare.

The 17 receive capture flops have no reset, so nothing stands between pin and
flop, and a placement hook puts them, the 20 launch flops and the forwarded-clock
gate under their pins after global placement. Each receive bit's data delay is
then 3 to 25 ps, so the ``rclk`` insertion at the capture flops must stay near
50 ps for the window of the specification's section Timing budgets.

Top timing at placement
-----------------------

We judge the top the same way as the partition, on the partition's placed
views. Two kinds of ``core_clk`` endpoint are reported apart, because the top
cannot settle them with ideal clocks and placement-time views: the
partitions' ``core_rst_n`` pins, where the view asks 700 to 950 ps of setup
inside the 800 ps bound of the port, and the scan ports of chains that run
through the partitions, where the partition's view spends about 300 ps from the
clock to its ``scan_out`` pin and the 350 um wire from the east partition to
the west edge needs about 400 ps more, against 518 ps in all. The transmit outputs and the partitions' receive pins are
left out as in the partition's table.

.. list-table::
   :header-rows: 1

   * - RTL, placement and partition view
     - ``core_clk``, top logic
     - ``core_clk``, all
     - violating endpoints
     - cells, registers
     - utilization
   * - first RTL, routability-driven placement over the whole free area
     - -1590 ps
     - -1590 ps
     - over 3,000
     - 56,835, 13,786
     - not measured
   * - first RTL, channels kept clear, timing-driven placement
     - -286 ps
     - -603 ps
     - 1,888
     - 56,835, 13,786
     - not measured
   * - RTL below, same placement settings
     - -206 ps
     - -550 ps
     - 768
     - 56,041, 14,104
     - not measured
   * - RTL below, setup repair at placement
     - -13 ps
     - -402 ps
     - 39
     - 56,041, 14,104
     - 61.6%
   * - the same on a newer partition view
     - -44 ps
     - -179 ps
     - 47
     - 56,177, 14,104
     - 62.2%
   * - edge-3 bypass compares one edge early, newer partition view
     - -29 ps
     - -177 ps
     - 19
     - 55,418, 14,108
     - 62.0%

In the first run the placer spread the top's cells over the whole north strip
and down the 8 um channels between the partitions, and repair strung up to 33
buffers along a path. The channels are now blocked, and the north strip is sized
so that the top's cells fill its rows, the channels excluded, to about 75% at the
same 62% utilization as the specification counts it. Placement is timing-driven
at a density of 0.75, the ports get their buffers from our own script
rather than the flow's (section Port buffers), and a setup repair with the wire estimate of this report
runs before legalization.

The RTL takes the longest cones apart. Each unit takes the synchronized core
reset through a register of its own, one edge later for every unit, so reset no
longer crosses the die inside a cycle. The slot and program-data credits are
counted in the routers, which spend them, with a registered slot bit for each
command queue entry and a registered channel for the program order head. The
boundaries load the partition words on every edge, so the send decisions reach
only their valid registers. The codeword merge registers its round-robin pick.
Park entries and waiter tags are written one edge after the edge-3 decision from
registers beside it, each way compares against its own copy of the lookup tag,
the bypass compares of edge 3 are taken at edge 2, and the write-through unit's
free flag is a flop. The hit latency is unchanged,
since the edge-4 read registers still take the decision directly.

The first four rows share one partition view. The second row kept the channels
clear by removing their rows, which the check of utilization reads as the core,
so the channels are now blocked instead. Placement results moved
by up to 250 ps between netlists that differed in one unit, so single figures
are no finer than that. The remaining top-logic misses are the miss unit's
replay pick (-29 ps) and the write-through unit's issue (-28 ps). The
top-level testbench passed all eleven runs on the last RTL. Global routing was
not run for these figures.

Clock tree and routing
----------------------

After placement each level goes through the clock tree (``cts-NAME``), global
and detailed routing (``route-NAME``) and the final stage (``final-NAME``),
each in the flow with our own hooks. Each stage ends with a timing report at
the slow corner for setup and at the fast corner for hold, each corner in a
session of its own, with placement estimates after the tree and the flow's
extracted SPEF at the end.

.. list-table::
   :header-rows: 1

   * - stage
     - script
     - what it does
   * - clock tree
     - ``flow/NAME/cts.tcl``, then the tree builder
     - estimates clock wires on M5 and builds every tree with 40 ps of skew
       of its own and a slew aim of 65 ps at the slow corner. The design's
       clock gates stay where they are, so each root gate stays at the root
       of its tree
   * - after the tree
     - ``flow/NAME/cts_post.tcl``, then ``flow/post_cts.tcl``
     - partition: puts the flash flops on leaves of their own and buffers the
       forwarded clock; top: hangs the SRAM clock pins on the register tree
       and lines up the two sides' clock arrivals
       (``flow/ftl_quad/clock_align.tcl``). At both levels the test-mode nets
       are then repaired alone (``flow/test_mode_nets.tcl``), and the
       constraints are read again and timing is repaired
   * - global route
     - ``flow/route_report.tcl``
     - routes with up to 40 rounds against congestion, and the flow repairs
       on global-route parasitics. The report judges timing, and the stage
       stops on overflow (gcell edges with no free track, or crowding that
       detailed routing cannot fill) before detailed routing starts
   * - detailed route
     - ``tools/route_repair.tcl``
     - after the router, extracts and repairs hold 4 ps above zero, and slew
       and capacitance 20% under their limits, then routes the changed nets
       again
   * - final
     - flow
     - fill, the final database, DEF, netlist and SPEF, and the GDS merged
       by KLayout from the kit's cell GDS (and at the top the partition's)
   * - partition views
     - flow
     - LEF and slow, fast and typical Liberty of the routed partition, each
       corner in a session of its own, from the constraints without driving
       cells; the top reads them in place of the placed views once they exist

The receive capture flops want almost no clock insertion, while the gated
branch of ``rclk`` sits behind its root gate far from the south pins. Left to itself, the tree builder balances the
17 capture flops against the gated branch, which put them near 260 ps and the
receive bits far outside their window. After the tree we take these flops off
it and hang them on a buffer of their own (``rx_capture_leaf``), placed beside
their pins and fed from the clock port, and remove the tree cells that this
leaves idle. The capture flops are clocked about 105 to 120 ps before the
rest of ``rclk`` at the slow corner on purpose (80.2 to 81.6 ps against 185.0
to 203.2 ps in the partition built by ``make signoff`` on 8f698f1; it was about
190 ps before the ``rclk`` region of runs record 19), and the paths from them
into the packer get hold buffers. The 20 launch flops and the forwarded-clock gate go
the same way onto one leaf net (``tx_launch_leaf``), but its buffer is fed
from the net that fed the tree's own leaf for most of them, so they keep the
tree's insertion. Fed from the port instead, they were clocked 115 ps before
the rest of ``txclk``, and sign-off found the transmit outputs 43 ps short of
hold in shift mode, where they are timed from the mean clock arrival. Three
``BUFx2`` follow the gate, which puts each transmit bit near the middle of its
window. The skew figures below count the flash leaves apart.

Receive-clock placement
~~~~~~~~~~~~~~~~~~~~~~~

The ``rclk`` domain of the partition is small (1,123 tree registers, 1,040 of
them the codeword FIFO's entries, and two clock gates), but its FIFO is read
on the core side, and the ``cw_`` pins are on the north edge. Left free, the
placer put the FIFO entries, the packer and both gates at the north edge
(y = 150 to 186 um) while the ``rclk`` port is on the south edge (y = 0). On
the build of 5935046 the tree then ran about 150 um north through five
buffers (170 to 190 ps at the slow corner) before the root gate, and the root gate,
the FIFO's entry gate and four more levels came on top. The ungated ``rclk``
registers beside them got a chain of ``BUFx4`` to match. Insertion read 382
to 387 ps against the specification's 380 ps, and 409 to 414 ps at the top.
One merge earlier the same placement read 277 to 289 ps. There the tree
builder had taken SLVT buffers for every tree, where it now took LVT (see
Partition results), and the trunk had three buffers. The choice of threshold
is the tree builder's own, so the flow mends the placement.

Before global placement, ``flow/ftl_channel/rclk_region.tcl`` now finds every
register and clock gate behind the ``rclk`` port (through gates, buffers and
inverters) and puts them in a group with a region 36 um wide above the port,
from the third row up and sized so that they fill 55% of it. The 17 capture
flops stay out of it, since they go under their own pins. The FIFO's read
mux and its core-side logic are left free, so the placer puts them between
the entries and the core logic. The region holds only during global
placement. Kept as a region, it also kept the clock tree's own buffers out
of the box, so the leaf buffers stood on its edges. That gave 291 to 303 ps
at the tree's estimate. Once it is lifted, the legalizer and the tree can mix
their cells in, and the tree reaches the FIFO in 6 to 7 levels. On the build
of 08fe660 ``rclk`` reads 185 to 203 ps at the slow corner, routed, and
``fl<n>_rclk`` 212 to 231 ps at the top (runs record 19). The
paths from the FIFO entries into the core side, which the constraints bound
by a maximum delay as crossings, keep 148 ps of slack. The test-mode
net into the receive reset synchronizer's bypass cell now runs from the north
pin to the south (482 ps at the estimate before its repair), which the
test-mode repair after the tree mends.

At the top the SRAM clock pins are taken off before the tree, so that the
builder puts them on no macro tree of their own. After it each SRAM gets a
``BUFx6f`` beside its clock pin, fed from the same net as the nearest leaf
driver of the ungated ``core_clk`` tree, so that it is clocked with the
registers of that leaf. Hung on the leaf net itself, the SRAMs' 25 fF clock
pins slowed whole leaves.

The flow's repairs before detailed routing see estimates with both corners
loaded. On the first routed partition, timing one corner at a time with
extracted parasitics found one hold miss that the flow had not seen, the path
from ``scan_in[0]`` to the first flop of its chain (-5.3 ps). The repair after
detailed routing now aims hold at 4 ps and reroutes only the changed nets.
That added 1,050 hold buffers (1,924 at an aim of 10 ps) and left setup at
+61.7 ps.

Clock alignment at the top
~~~~~~~~~~~~~~~~~~~~~~~~~~

Timed flat, the partitions' registers, four fifths of all, set the mean clock
arrival from which the port budgets count, while the top alone counts from its
own registers. After the tree we estimate both means, the partitions' as the
arrival at their ``core_clk`` pins plus the midpoint of the tree paths in
their slow view, and delay whichever side is later. The top's side gets
``BUFx4`` cells in front of its loads on the net where the two branches part.
The partitions get one cell at a time in front of their clock pins, the
earliest partition first, so the mean moves in steps of about 4 ps and the
partitions come closer to each other. The estimate at this stage missed the
routed gap by up to 13 ps in either direction:

.. list-table::
   :header-rows: 1

   * - build
     - estimate after the tree
     - flat, routed (own measurement)
     - delay cells kept
   * - main, e9e8220
     - partitions 18.2 ps early
     - 14.9 ps early
     - none (the flow delayed only the top)
   * - port-buffer trial, partitions lifted
     - 9.7 ps early
     - 22.5 ps early
     - none
   * - f4cb64e
     - 21.6 ps early, 0.1 ps after 4 cells
     - 2.0 ps early
     - 4, one on each partition

Lined-up means do not make the top alone and flat timing agree on port paths.
Flat, the register nearest the mean lies in a partition, whose clock path
parts from the top's at the root, while the top alone picks one of its own
registers, which shares the path down to the root gate with the port
registers. The top alone so credits about 10% of that path (270 ps at SS,
160 ps at FF) as reconvergence pessimism. On f4cb64e ``req_ready`` read
+32.7 ps alone and -6.7 ps flat, and the AXI response inputs held by 0.0 ps
flat at FF. Two fixes were tried on top of f4cb64e and taken back
(runs record 15). Repairing the core outputs against 30 ps more setup and the
inputs against 15 ps more hold after the tree ran as a whole setup repair,
which resized some 37,000 cells and removed 1,622 buffers; the output hold
repair after it put slow hold buffers on weakened AXI write-data paths, which
then missed flat setup by up to 36.1 ps. Moving ``req_ready``'s enable
register to the middle of its loads after global placement moved it 1.5 um,
since its loads at that point are two gates beside it, and in that build the
tree builder put the top's registers some 80 ps later (``core_clk`` up to
720.5 ps over the hierarchy), for reasons not traced. Both items stay open:
the repair that fits them is one that sees the flat reference.

That repair now runs after the tree, in one pass with the ports' hold
margins. Flat, the reference register's clock path passes a partition's
``core_clk`` pin, so the repair times the core-clock ports for setup from
that pin. The reconvergence credit is then flat timing's. Each budget is moved
by the pin's slow-corner distance from the top's own reference register, early
arrivals for the outputs and late ones for the inputs, so that the budgets
still count from the mean arrival, and by 15 ps more. On the build of 5935046
``axi_wdata[17]`` read +12.9 ps alone and -13.9 ps flat. Of the 26.8 ps
between them, 20.8 ps was credit (30.1 ps alone, 9.3 ps flat) and 8.5 ps the
flat reference's earlier clock, and a weak inverter after the launching flop
had been left in place because the top alone saw the path met. Timed from
``u_chan2/core_clk`` with the latency of the top's reference kept, the same
path read -5.4 ps in the top alone, and the 8.5 ps left to flat are what the
15 ps cover. The hold repair in the same pass keeps the
setup that this view sees, so it no longer slows those paths again, as it did
in the trial of runs record 15 (runs record 20).

Routing can still move the mean. On the new partition (runs record 21) the
top's gated branches grew in routing beyond the tree's estimates: the park
buffer's branch, which spans 220 um of the north strip, came out 50 ps later
at FF, and the top's own registers spread from 46 to 92 ps. Sign-off, which
reads the constraints on the routed layout, took another reference register
than the flow's last reading after the tree, and six ``axi_rdata`` inputs
missed hold by up to 15.4 ps at SS. So after detailed routing the top's hook
``flow/ftl_quad/route_post.tcl`` extracts the layout, reads the constraints
again on it, gives the core-clock ports the post-tree hold margins and 25 ps
more output setup (the flat credit gap above), and only then runs the routed
repair. On b46c154: sign-off slack 42 of 42 (+4.1 ps setup, +4.1 ps hold),
flat setup +2.7 ps and flat hold +4.4 ps (FF). The branch growth itself is
answered by repair after routing, not at its cause.

Partition results
~~~~~~~~~~~~~~~~~

Figures of ``ftl_channel`` from one run of ``make views-ftl_channel`` at
commit 427da1d (43,117 synthesized cells), 6 threads, from an empty build
folder; a second run at commit 39e5e71 gave the same DEF. Setup is the worst
slack at the slow corner and hold at the fast corner. Insertion is the latest
arrival at register clock pins from the clock port.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS
     - hold WNS
     - routing
     - run time
   * - clock tree (placement estimate)
     - +57.0 ps
     - -0.6 ps
     - not routed
     - 31 s
   * - global route (both corners loaded)
     - +53.2 ps
     - not reported
     - no overflow
     - 7 s
   * - detailed route and final (extracted)
     - +57.8 ps
     - +4.0 ps
     - no router violations
     - 14 s and 14 s

No endpoint fails setup at any of these stages; the one hold miss of the clock
tree's estimate (-0.6 ps) is repaired by the later stages.

.. list-table::
   :header-rows: 1

   * - clock
     - insertion, slow corner
     - skew, slow corner
     - insertion, fast corner
   * - ``core_clk``
     - 370 to 416 ps
     - 47 ps
     - 218 to 246 ps
   * - ``rclk``, tree
     - 259 to 265 ps
     - 6 ps
     - 163 to 169 ps
   * - ``rclk``, capture leaf
     - 67 to 68 ps
     - 1 ps
     - 35 to 36 ps
   * - ``txclk``, tree
     - 200 to 210 ps
     - 10 ps
     - 123 to 130 ps
   * - ``txclk``, launch leaf
     - 221 to 222 ps
     - 1 ps
     - 141 to 143 ps

Each receive bit's data delay less its capture flop's insertion lies between
-47.9 and -31.4 ps at the slow corner (mean -38.0 ps, spread 16.6 ps) and
between -20.4 and -14.0 ps at the fast corner (spread 6.5 ps), inside the
-175 to +100 ps of the specification's section Timing budgets. The transmit
outputs keep 57.8 ps of setup and 58.6 ps of hold slack against the forwarded
clock in the partition's +-90 ps window. The routed partition has 53,127 cells
of 10,380 um2 (fill and taps left out) in 15,518 um2 of core, 66.9%.

The insertion of the trees moves between runs by up to 75 ps (``core_clk``
290 to 456 ps in the side builds of runs record 07) with the cells that the
tree builder picks: in the runs with the later trees it took LVT buffers where
the others took SLVT. Every run stayed inside the 380 ps and, with the top's
share, the 650 ps limits; the top's tree stage balances against the views of
the partition that it is given.

Sign-off's slack, electrical and clocks checks on the partition routed before
runs record 07 found the scan-enable tree up to 66 ps over the 320 ps slew
limit, because both modes hold ``scan_en`` constant and no repair had seen its
slew, and five receive ports without a buffer. Runs record 07 gives the
diagnosis; the flow now leaves ``scan_en`` free (constraints document, section Exceptions), keeps a
buffer at every receive port and at every ``scan_out`` port whose flop also
feeds logic, ends no chain on a flash flop, and makes the core 7% taller for
the cells added after placement. On a side build with these changes all three
checks passed (36, 13 and 22 items).

Top results
~~~~~~~~~~~

The top reaches GDS with timing met, alone and flat over the hierarchy. The
figures below come from ``make final-ftl_quad`` at commit 7b097dc, 6 threads,
in a build folder of its own that was first filled from empty at 39f9afc and
in which every stage of both levels ran again at 7b097dc (runs record 06).
Setup is the worst slack at the slow corner and hold at the fast corner.
Placement figures use ideal clocks, those of the clock tree placement
estimates, global route its own estimates with both corners loaded, and the
final stage the extracted SPEF.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS
     - hold WNS / TNS
     - routing
     - cells, standard-cell area
     - run time
   * - placement
     - ``core_clk`` +78.3 ps / 0
     - not judged
     - not routed
     - 65,996 without taps
     - 62 s
   * - clock tree
     - +23.1 ps / 0
     - +0.2 ps / 0
     - not routed
     - 71,138, 10,591 um2
     - 53 s
   * - global route
     - -5.8 ps / -5.8 ps
     - 0.0 ps / 0
     - no overflow: 2,792 tracks over the adjusted capacity on 2,726 gcell
       edges, all with free tracks; the tightest gcells at 116% of what
       detailed routing can fill, 1.1% of the die over 100%
     - not counted
     - 41 s
   * - detailed route and final
     - +12.4 ps / 0
     - +4.1 ps / 0
     - no router violations
     - 72,985, 10,742 um2
     - 51 s and 29 s

The repair after detailed routing closed the 5.8 ps left at global route.

The flow of e9e8220 adds the repair of the test-mode nets after the tree (see
Sign-off items at the top). Built from an empty folder's stamps on the main
build (6 threads, partition unchanged): clock tree +6.1 ps / hold +0.1 ps,
global route -17.8 ps with no overflow (2,365 tracks over the adjusted capacity
on 2,276 gcell edges), final +2.0 ps / hold +7.7 ps with no router violations,
73,751 cells and 11,005 um2. Timed flat over the hierarchy (own check): setup
+1.5 ps and hold +3.1 ps at SS, hold +4.0 ps at FF in functional mode; setup
+96.0 ps in shift mode. The worst endpoints are registers of the miss unit
(``waiter_flight[1]`` +2.0 ps, ``axi_araddr[39]`` +3.5 ps), on paths inside the
lookup that no test-mode net touches; the 10 ps against 39e5e71 came with the
placement and repairs that followed the cone's 4 buffers, and were not traced
further.
The flow of f4cb64e adds the port buffers and the two-way clock alignment.
Built at 4 threads from an empty folder (partition 51,649 cells, setup
+63.9 ps, hold +8.0 ps): clock tree setup -9.5 ps and hold +5.7 ps, global
route -38.2 ps with no overflow (3,817 tracks over the adjusted capacity on
3,666 gcell edges), final +9.5 ps and hold +4.7 ps with no router violations,
73,761 cells and 10,746 um2, 4,054 hold buffers and 960 port buffers in the
final netlist. The worst path alone is ``axi_araddr[39]`` (+9.5 ps), a ripple
of 17 ``FAx1`` cells from ``map_base_copy`` that takes about 600 of its
810 ps; ``waiter_flight`` is no longer among the worst. Flat (own check):
setup -6.7 ps at ``req_ready``, hold +13.2 ps at SS and 0.0 ps at FF, shift
setup +102.7 ps.

Utilization by the specification's count is 58.5% after placement, against
62% +- 5%. Repairs inserted 4,470 hold buffers at the clock tree stage (483
of them for the outputs' margin below), 1,228 at global route and 450 after
detailed route. In an earlier run of the same
flow (commit 69df083), 3,383 of 5,175 sat on scan inputs fed by a
neighbouring flop of their chain and 992 on the AXI read data, command and
program-data inputs, whose input delay is 0 ps from the mean clock arrival;
only 43 sat on SRAM inputs.

The project's own checks on the same build:

.. list-table::
   :header-rows: 1

   * - check
     - slow corner
     - fast corner
   * - flat timing, functional mode (``make own-flat-timing``)
     - setup +12.4 ps, hold +16.9 ps
     - hold +4.0 ps
   * - flat timing, shift mode
     - setup +114.2 ps, hold +16.9 ps
     - hold +4.0 ps
   * - ``core_clk`` over the hierarchy (``make own-clock-tree-ftl_quad``)
     - 504.9 to 581.0 ps, skew 76.1 ps
     - 311.0 to 375.7 ps, skew 64.7 ps
   * - ``core_clk`` at the top's registers (stage timing)
     - 538.7 to 581.0 ps, skew 42.3 ps
     - 316.3 to 375.7 ps, skew 59.4 ps
   * - static drop (``make own-ir-drop``, bumps on the 40 um pitch)
     - top 1.60% on VDD, 1.84% on VSS against its 2% share; with the
       partition's, 1.85% and 2.07% against 3%
     - not measured

The limits are 650 ps of insertion and 120 ps of skew over the hierarchy, and
every flash clock passes its own. The flat hold of 4.0 ps is that of the
partition alone. Sign-off has not been run on the routed top, nor its DRC and
LVS decks.

These changes took the top from global route to GDS:

- The SRAM row's y origin is a multiple of the M4 track pitch. Off that grid,
  none of the 1,688 SRAM pins had an access point.
- The router's own repairs no longer buffer against crosstalk. Without that
  setting they buffer the inputs of blocks, resets and wires over the
  partitions, which no limit of the specification asks for, and the earlier
  runs carried over 12,000 repair buffers into the crowded rows below the
  SRAM row. The setting is in the tool layer.
- Wire estimates foretell extraction at the top. Without this the estimate
  from global routes read the clock tree 50 to 60 ps slower at the fast
  corner than placement did, 40 ps more toward the partitions' clock pins
  than toward the top's registers, and hold repair at global route added
  5,756 buffers, 673 of them on one partition's codeword outputs. With it,
  2,244 in the same run.
- The partitions stand on the M5 track grid, and each flash pin stands
  straight below its partition pin. With three partitions off that grid,
  detailed routing stalled at about 840 violations after five passes, some
  300 along the north edge of each of those partitions (M6 spacing and V6
  cut spacing), and none along the one on the grid.
- The top is built on the routed partition's views. The placed partition's
  views have no clock tree, so a top built on them, as an empty build folder
  did before, clocks the partitions' pins as if they were registers.

Three more changes keep the top's port budgets true when timed flat, as
sign-off times it. The budgets count from the register nearest the mean clock
arrival, and flat, the partitions' registers, four fifths of all, count in
that mean. With one version of the partition the tree put them 26 ps after
the top's registers on average, so the mean lay 21 ps later than the top alone
saw, and flat timing failed input setup by 12.7 ps and output hold by 11.6 ps
on 144 outputs, while the top alone met both. Now the clock tree stage lines
up the two sides' means (section Clock alignment at the top), repairs the core-clock
outputs against 30 ps more hold than their budget, and the strip above the
partitions is sized for 80% density, since with the taller partition the
top's utilization had fallen to 56.7%.

With the port buffers the core-clock inputs are also repaired against 25 ps
more hold than their budget. Timed flat, the reference register of a budget
lies inside a partition and shares no clock path with the top's capture
flops, so the top alone takes about 16 ps (FF) to 30 ps (SS) of reconvergence
credit that flat timing and sign-off do not. Without the margin ``dec_ready``
missed hold into the decoder output stage by 22 ps flat and by 7.4 ps in
sign-off's own check (runs record 18).

That denser strip moved the SRAM row, and the own drop check then read the top
at 2.11% on VDD and 2.64% on VSS, worst at the far ends of the rows in an
SRAM pair's channel, which only one pair of M5 supply straps reached. The
SRAM pairs now stand on a 43.2 um pitch at one phase of the 4.32 um strap
pitch, so two straps fall about 1.9 um inside the ends of every channel's
rows.

The earlier runs, before these changes, stopped at global route:

.. list-table::
   :header-rows: 1

   * - run
     - clock tree, setup / hold
     - global route
     - cause
   * - as placed
     - -139 ps / +0.4 ps
     - stopped at pin access
     - SRAMs off the M4 track grid
   * - SRAMs at y = 209.232 um (a trial placement file)
     - -131 ps / 0.0 ps
     - 27,626 tracks over after the flow's repairs; setup -365 ps, hold -165 ps
     - crowding below the SRAM row (up to 142% of what detailed routing can
       fill) and thousands of repair buffers on the long top-level wires
   * - as above, SRAM clock drivers of their own, clock nets on M5 to M7
     - -135 ps / -6.5 ps
     - the repairs (12,356 buffers, 6,587 of them for hold) overflowed
       and the router stopped
     - as above, up to 186%

Sign-off items at the top
~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's timing groups on the top built at 39e5e71 found three items (runs
record 08). The flow of e9e8220 mends the second and that of f4cb64e the
first; the third stands in ``signoff/pending`` as an item of the sign-off
itself.

- Port buffers (mended at f4cb64e): 434 ports met logic with no buffer
  between, since the top set the flow's port buffering off. A kept ``BUFx2``
  on each core-side, APB and test port alone (285c474) left the flash and scan
  ports and cost 34.5 ps of flat setup at ``req_ready``. Every port that
  switches now has a kept buffer at its pin, the flash ports' in a band of
  rows in the south core margin (section Port buffers), and the two sides'
  clock means are lined up after the tree. Sign-off on that build: electrical
  finds 0 ports without a buffer, slack passes 42 of 42. Flat timing still
  misses setup at ``req_ready`` by 6.7 ps and holds the AXI response inputs by
  0.0 ps at FF (section Clock alignment at the top).
- Test-mode nets (mended): the clock-gate test enables and the reset
  synchronizers' bypass cells saw up to 384 ps of slew against 320 ps, on nets
  that both modes hold constant, so that no repair step sees them. Leaving
  ``test_mode`` free in the whole flow (8528234) made the flow time the raw
  reset through the bypass cells (flat setup -180.5 ps), and one repair of the
  inverted net alone after the tree did not hold through routing (428 ps).
  ``flow/test_mode_nets.tcl``, run after the tree at both levels, lifts the case
  analysis, holds every net outside the test-mode cone (the port's net and the
  nets behind its buffers and inverters) from the design repair, repairs the
  cone against a share of the slew limit at the placement estimate, and keeps its
  drivers and nets from later repair. On the build of e9e8220: 3 of 11 nets
  over 200 ps before (worst 414 ps), none after (worst 169 ps), with 4 buffers
  and 3 resized cells; routed, the cone's worst load reads 267 ps with the
  flow's extraction (runs record 09). With the grid of runs record 20 one
  branch to two clock gates and ``u_chan1/test_mode`` read 154 ps at the
  placement estimate and 336 ps at sign-off, routed 176 um long, so the top's
  cone is now repaired against 60% of the limit; the partition's, whose
  wires are short, keeps 45%.
- Shift-mode hold at the flash receive inputs: 68 inputs read up to 74.5 ps
  short of hold at SS. At the top every register of an ``fl<n>_rclk`` domain
  lies inside a partition, which sign-off reads by its Liberty view, so the
  mean clock arrival from which a port budget counts finds no register, and
  the constraints as read time these inputs from the ideal ``rclk`` edge
  (no reference pin), about 220 ps before the partitions' registers. Timed flat
  over the hierarchy, where the budget counts from the registers' mean arrival
  as the specification's budget does, the same inputs hold by 147.6 ps (SS) and
  97.3 ps (FF) (``own-flat-timing``, which reports them per channel). Gating
  the capture flops' data with ``test_mode`` in the partition, the fix
  considered before, would not change what sign-off reads: the partition's
  view is one for all modes, so its hold arc from these pins stays. The item is
  pending as one of the sign-off (its reason starts with "tool:"), and the flat
  check stands in for it; the design is unchanged.

Functional ECO 1: the logical patch
-----------------------------------

ECO 1 changes the RTL of both levels after release 1.0, and the change is made
on the routed 1.0 databases rather than by a new layout. The logical patch
decides which cells to add, which to remove and which pins to move; the
placement, routing and repair of those cells follow it on the same database.
The patch is derived from two netlists and proved, so no part of it is written
by hand from the RTL difference.

We resynthesize the patched RTL of the level (``designs/NAME_eco1.json``) with
the frozen synthesis script, unchanged. That netlist is sign-off's
``files.synth`` of the ECO, and it is also the source of every new cell. The
top is synthesized against the ECO partition's views once they exist, else
against those of 1.0, which have the same pins. A patch module written and
synthesized alone would have needed its cut points chosen by hand and a second
reference for the equivalence check. Comparing the whole new netlist with the
routed one finds the cut points by proof, works the same way at both levels,
and leaves the resynthesized netlist as the one reference.

Comparison
~~~~~~~~~~

The routed database is dumped by laypnr (``flow/eco/dump_netlist.tcl``), so
that names are exactly those the edit later finds. Both netlists go into one
and-inverter graph (``tools/eco_plan.py``). Its inputs are register outputs,
matched by the RTL name that synthesis gave each register, input ports and
macro outputs; ``scan_en`` is 0, as in the equivalence jobs. Port buffers, repair
buffers, resized cells and the clock tree of the routed netlist are only
functions of these inputs, so they drop out of the comparison.

The compared points are the data pins of every register, the enable pins of
every clock gate, the input pins of every macro (SRAMs, and the partitions at
the top) and every output port but ``scan_out``. A point whose two functions
differ under simulation has changed. Simulation takes 4,096 patterns, a quarter
of them even and the rest in blocks whose inputs lean to 0 or to 1, because
wide enables and compares are nearly constant under even patterns. Every other
point whose two functions are not the same graph node is proved by SAT
sweeping in yosys-abc (``&fraig``), and a point that the sweep does not prove
is taken as changed. A point taken as changed when it is not only costs cells,
since its new cone is correct either way.

A register of the new netlist with no routed register of its name is new, and
a routed register with no new one of its name is removed. A removed and a new
register of the same module and clock gate are first paired up by the longest
shared start and end of their names, so that a renamed register keeps its flop
under the new name. Any such pairing is sound, because the paired flop's data
pin is compared and rebuilt like any other.

The patch
~~~~~~~~~

Each changed point gets the cheapest of three repairs, tried in this order.

.. list-table::
   :header-rows: 1

   * - repair
     - when
     - cells
   * - net in place
     - a routed net in the point's cone whose function the new netlist lacks,
       while its inputs keep theirs, is where the change enters; moving all its
       loads to the new netlist's net nearest it in simulation makes every
       point that it reaches equal to the new netlist, proved by sweeping
     - that net's cone
   * - one gate at the point
     - the new function is the old one ANDed, ORed or XORed with one net that
       the routed netlist has or that at most four copied gates give; the
       point keeps its old cone behind that gate
     - 1 or 2, and the copied gates
   * - cone copy
     - otherwise
     - the new cone down to where it meets the routed netlist

A cone is copied from the new netlist gate by gate, from the point back, and
stops at every net for which the routed netlist has a net of the same function:
register outputs, port buffer outputs, macro pins, and any inner net that
sweeping proves equal. Of several such nets the one whose driver lies nearest
the point is taken, and a routed net of the complementary function serves
through one inverter. Nets that the flow keeps for itself are never taken:
clock nets, ports that have a buffer, constants other than ties, and every net
that still reads a removed register.

New registers are the scan twins (``SDFHx1`` to ``x3``) of the flops that
synthesis gave, synchronizer flops aside. A new register is clocked from the
leaf of the clock tree that feeds the routed register of the same clock gate
named most like it, takes that register's ``scan_en`` net, and joins the scan
chain just ahead of a register of the same clock that it connects to, preferably
one of its own module: its ``SI`` takes that register's scan input, and that
register's ``SI`` takes the new flop's output. A new clock gate is copied from
the new netlist and clocked from a leaf of the tree that its own clock comes
from. A register that the patch moves to another clock gate is reclocked from
that gate's tree.

A removed register leaves its chain joined: the scan input of its successor
(or its ``scan_out`` buffer) takes the removed flop's own scan input, through
any run of removed flops. The successor is found through the buffers and
inverters that hold repair put on shift paths. A point that reads a removed
register only through gates, with a function that no longer depends on it (a
rotate that only reorders, for example), is rebuilt too, so that nothing
drives a net of a removed flop.

Once the pins have moved, every cell left without a load is removed, and the
cells behind it in turn. Clock-tree cells, clock gates, taps and fill, cells
that the flow keeps (port buffers), ties that still drive and registers are
never removed this way; registers go only when the new netlist lacks them.

New combinational cells and nets are named ``eco1_g<N>`` and ``eco1_n<N>``. New
registers and clock gates keep the names that synthesis gave them, so that the
register-by-register comparison of sign-off and of the check below, and any
later ECO, find them by their RTL names.

Outputs and proof
~~~~~~~~~~~~~~~~~

``make eco1-plan-NAME`` writes ``build/eco1/NAME/edit.tcl``, an odb script for
the loaded routed database, with ``new_cells.txt`` (instance and master),
``removed_cells.txt``, ``touched_nets.txt`` (nets that remain and whose pins
change, new ones first), ``removed_nets.txt`` and ``plan.txt`` (the counts and
every changed point with its repair). Each step of the script finds its
objects by name and stops when one is missing or a pin is not on the net that
the plan found there, so that a plan applied to another database fails at once.
New cells are left unplaced, with their supply pins unconnected; placing them
and joining their supplies is the physical step's work. Connections to nets and
cells that the flow holds from repair, such as the test-mode nets and port
buffers, lift that hold for the one connection and set it again.

``make eco1-eq-NAME`` loads the routed database in laypnr, sources the script,
writes the netlist without fill, decap and tap cells, traces every scan chain
from ``scan_in`` to ``scan_out`` (``checks/sim/scan_chains.py``, with the
partition's chains from its 1.0 netlist at the top) and runs three proofs with
``tools/equivalence.py``:

.. list-table::
   :header-rows: 1

   * - proof
     - job
   * - patched netlist against the resynthesized one
     - register by register (mode strict, registers paired,
       ``tools/eq/NAME_netlist.yaml``)
   * - resynthesized netlist against the patched RTL
     - the level's own job (mode replace, registers free), guided by the
       ECO synthesis stages
   * - patched netlist against the patched RTL
     - the same

Only eqcheck's exit 0 passes, with one exception. The direct proof may end with
no answer (exit 2) while the first two pass. Those two then prove the same
claim, because mode strict shows every register, output and macro input of the
patched netlist equal to its namesake in the new netlist from any state, which
is stronger than what mode replace asks, and the new netlist passes mode
replace against the RTL. The target says so when it happens. A difference
(exit 1) or any other end of the direct proof fails. The direct proof is
guided by the ECO synthesis stages, whose net names the routed netlist does
not share outside the patch: at the top it ended with no answer after 772 s,
and neither the 1.0 stages (797 s), nor no stages (95 s), nor the
reset held for 8 cycles (stopped after 420 s) gave it one.

``make eco1-eq-bad`` plans the partition with its first changed point left as
it is and must find the result different from the new netlist. On the first
development patch below that proof ended NOT-EQUIVALENT (exit 1) in 4.2 s.
Against the patched RTL, in mode replace, the same bad edit ended with no
answer after 806 s (exit 2); ``eco1-eq-NAME`` fails on that too, but the
register-by-register proof is the one that names the fault.

The ECO's own patches (``eco/eco1``: P1 to P3 at the top, A3 in the
partition) give the figures below, from ``make eco1-eq-NAME`` on the routed 1.0
databases as make rebuilds them from the frozen scripts. Its cells added and
removed bound the goals of the ECO configurations.

.. list-table::
   :header-rows: 1

   * - level
     - changed points
     - registers
     - cells added / removed
     - plan
     - proofs (netlist, new netlist against RTL, direct)
   * - ``ftl_channel``
     - 112: every bit of the two age matrices (``u_age_matrix``,
       ``u_work_age_matrix``)
     - 176 added (turn counts of the read queues and slots, front turns of the
       age matrices), none removed
     - 1,552 / 1,232
     - 33 s
     - 4.2 s, passes, passes
   * - ``ftl_quad``
     - 886: 878 in ``u_lookup`` (the request stage, write tracking, the miss
       unit's waiters and the park buffer), 6 in ``u_cmd_router``, the root
       enable and one clock-gate enable
     - 52 removed (the request skid entry: ``skid_lpn``, ``skid_tag``,
       ``skid_valid``, ``reservation_free``), none added
     - 2,660 / 2,989
     - 105 s
     - 4.2 s, passes, no answer after 772 s

At the top, 623 of the 886 points did not differ in simulation and were not
proved equal by sweeping. They do differ: one SAT call on each of the pending
points (``&sat -a`` in yosys-abc, run by hand on the plan's miter) found a
counterexample for exactly these 623, and sweeping with ten times the conflict
limit proved no further point. The partition's
scan chains hold 19,486 flops after the edit, and the top's 14,143, with none
off a chain. In ``eco1-eq-bad``, with the real patches, the partition's plan
without its first changed point is found different (exit 1).

The development patches in ``tests/cases/eco1_test`` are not part of the ECO.
They change one next-state function and add a register in the arbiter, add a
register behind a new clock gate whose output widens the root enable of the
partition, and change an enable, rename a register and add one in the top's
completion queue. Runs with ``make eco1-eq-NAME ECO1_PATCHES=...``:

.. list-table::
   :header-rows: 1

   * - level, patches
     - changed points
     - cells added / removed
     - plan
     - proofs (RTL, netlist)
   * - ``ftl_channel``, ``channel_arbiter``, ``channel_gate``
     - 7, 2 new registers, 1 new clock gate
     - 38 / 12
     - 41 s
     - 16.5 s, 4.3 s
   * - ``ftl_quad``, ``top_cpl_queue``
     - 2, 1 new register, 2 renamed
     - 12 / 6
     - 60 s
     - 18.0 s, 3.5 s

On the top's patch, the rename alone made 705 points change when registers
were paired by name only (1,050 cells added and 1,143 removed), and the
completion queue's enable made the root-gate enable's cone copy 99 cells before
a routed net could take the new function in place.

The plan does not weigh timing: copied cells keep the drive strengths that
synthesis chose at ideal wires, and a gate at the point adds a level in front
of the register. Setup and hold of the changed paths are repaired in the
physical step. A clock gate that the new netlist lacks, or a point of the new
netlist with no place in the routed one (a new port), stops the plan with
exit 1, since neither occurs in this ECO.

Functional ECO 1: the physical flow
-----------------------------------

The ECO is made on each level's routed database of release 1.0, as make
rebuilds it from the frozen scripts, and never builds a floorplan or a clock
tree again; the top places the logic of the lookup's strip again with its edit
(section Functional fixes: how the edit grew). The logical patch is an odb script
(``build/eco1/LEVEL/edit.tcl``) with the list of the cells that it adds. The
physical flow loads the routed database, runs that script, places the new
cells beside their connections, routes the nets that changed, repairs timing
on extracted parasitics, fills the rows again and writes the ECO's final
database, DEF, netlist, SPEF and GDS to ``build/eco1/LEVEL/final/``. The
partition goes first, and the top's ECO reads the partition ECO's LEF,
Liberty and GDS. ``make eco1-LEVEL`` runs it all.

We start from ``build/LEVEL/final/LEVEL.odb`` rather than the routed result of
the route stage. The final database is the one that sign-off read and that was
handed off, and sign-off's frozen table of the ECO compares with its DEF. It
differs from the routed result only by fill and the supply connections, which
the ECO takes out and puts back the same way, so the figures below count
against the layout that shipped.

.. list-table::
   :header-rows: 1

   * - stage
     - script
     - what it does
     - saved
   * - place
     - ``flow/eco/eco_place.tcl``
     - records and removes the fill, opens an incremental global route, runs
       the edit and holds its new cells to its list, places them, moves each
       new flop to its clock leaf, removes the wires of every net whose pins
       changed or moved, and closes the incremental global route
     - ``1_place.odb``
   * - clock leaves (top only)
     - ``flow/eco/eco_clock_leaves.tcl``
     - gathers the new flops that lie more than 20 um from the centre of
       their leaf's registers in groups of at most 16, and gives each group of
       at least four a leaf buffer of its own at its centre: a copy of the
       nearest leaf driver of the same root, driven from that driver's input
       net; only the new buffers are legalized, and the nets that changed
       lose their wires
     - ``1_clock.odb``
   * - repair
     - ``flow/eco/eco_repair.tcl``
     - sizes and buffers the new logic on global-route estimates, as the
       flow's global-route stage repairs, with every cell of the start and
       every untouched net held; new repeaters are legalized with the other
       cells locked
     - ``2_repair.odb``
   * - route
     - ``flow/eco/eco_route.tcl``
     - detailed route of the nets without wires, then the level's own step
       after detailed routing (the partition's routed repair, the top's
       ``flow/ftl_quad/route_post.tcl``) at both corners; the stage fails on
       any router violation after either
     - ``3_route.odb``
   * - fill and final
     - ``flow/eco/eco_fill.tcl``, then the flow's final stage
     - fill as below, then the flow's own final report and GDS merge, and the
       stage timing of both corners
     - ``4_fill.odb``, ``final/LEVEL.*``, ``timing_final/``
   * - partition views
     - flow
     - LEF and slow, fast and typical Liberty, one corner a session, as for
       release 1.0
     - ``build/eco1/ftl_channel/views/``
   * - figures
     - ``flow/eco/eco_figures.py``, ``flow/eco/eco_leaf_timing.tcl``
     - cells added, removed, resized and moved, nets rerouted, timing before
       and after, clock arrivals on the leaves that took new flops
     - ``figures.txt``

Each stage runs in a session of its own under the flow's make (its ``run``
target in the ECO's own work folder ``build/eco1/LEVEL/orfs``), so it reads
the same libraries, corners and settings as the level's flow, and it keeps a
content stamp as the flow's stages do. A new edit reruns everything from the
placement, and a changed repair script reruns only the repair and what
follows.

The flow holds some nets and cells from every repair (the test-mode cone and
the port buffers), and the database refuses edits of them, so the placement
stage lifts that hold while the edit runs and puts it back. A register that
the patch renames keeps its flop and its place; cells are told apart by their
database ids, with their masters and places, since the database gives the id
of a removed cell to the next new one.

The edit must create exactly the cells that ``new_cells.txt`` names, and each
new scan flop must already sit in a chain with its scan enable, as the logical
patch stitches it next to a register it connects to. The placement stage stops
otherwise (FLW-1100, FLW-1102). ``make eco1-place-bad`` gives it a new flop
outside every chain (``tests/cases/eco1_edit_bad``) and passes only when the
stage stops on FLW-1102.

Placement
~~~~~~~~~

Each new cell is put at the mean place of its connections: for an input pin
the driver of its net, for an output pin the loads of its net. Every net counts
once, so a wide input net does not pull a cell away from its other
connections, and clock, supply and scan-enable nets (over 32 pins) are left
out. A cell whose nets meet only other new cells waits until those are placed.
Since each first place counts only the cells placed before it, a chain of new
gates could zigzag between its ends, so every new cell then goes again to the
mean of its connections, all placed now, until no cell moves by a micron
(four rounds on the trials).
Every other cell is set LOCKED for the legalizer and PLACED again after it, so
only the new cells take sites; the stage reports any other cell that moved.
The fill is removed first, since it covers all the free sites.

A new flop comes with the clock net of a register beside it. Once it is
placed, it moves to the nearest leaf net of the same clock: the stage climbs
from its clock net through the tree's buffers to the first cell that is not a
buffer (a clock gate or the clock port), lists the nets below it that clock
registers, and takes the one whose registers lie nearest on average. The flash
leaves (``rx_capture_leaf``, ``tx_launch_leaf``) are never chosen, since they
serve the pin timing of their own flops. Each leaf takes at most two new flops,
and a flop whose nearest leaf is full takes the nearest one with room. The
partition's patch adds 176 flops in one cluster, and on the nearest leaf alone
up to 26 went onto one leaf of 18 registers, which took the partition's
``core_clk`` skew from 46.3 to 70.6 ps at SS against its 60 ps. The leaf's fanout before and after
and the arrivals of its other registers, before and after, go into the
figures, because the one more load and the leaf's new wire make them a little
later.

Routing and repair
~~~~~~~~~~~~~~~~~~

Edits, placement and the removal of wires all happen inside one incremental
global route (``global_route -start_incremental`` and
``-end_incremental``), so the guides of every touched net are laid again and
the others keep theirs. Every net whose pins changed or whose cells moved
loses its wires (``odb::dbWire_destroy``), and the detailed router lays them
again from the guides. The router may still move a few neighbouring wires,
and the figures count those nets apart. If it stops on a pin without an
access point (DRT-1231) on a net next to the change, the route stage removes
that net's wires too and routes again, up to three times.

Timing is repaired twice, each time only where the change needs it. Before
routing, the new cells are sized and their nets buffered on global-route
estimates (``repair_design`` and a setup repair with the flow's margins),
while every cell of the start and every net that the edit did not touch is
held with ``set_dont_touch``. Estimates over the untouched layout would show
misses that the 1.0 layout does not have, and an unheld repair would mend
them by changing frozen cells. This step is needed because the new logic can
span the die. On a trial patch of the logical patch's own at the top, an AND
tree whose inputs lie 80 um apart came out of placement with 330 ps slews on
its weakest gates and missed setup by 212.6 ps once routed; the routed repair
alone reached -7.5 ps and then took its round back, since it still missed.
With the repair before routing (6 buffers and 3 resized cells) the same patch
routed at -0.4 ps, and the routed repair closed it to +4.1 ps, the release's
own figure. The repair aims 20 ps past zero on the new cells, the only ones
that it may change: on the first real patch of the top, a path through the
new logic that the routed repair left at +1.6 ps on its own quicker
extraction read -0.2 ps in the final timing. It also moves held cells aside
on late paths even when asked to move none (505 at the top), so every cell of
the start is put back before the legalizer runs.

The partition's patch spreads its new flops over 88 leaves, up to 38 um from
their registers, and those leaves came out slow: with the routed repair alone,
sign-off's clock check found 124 clock pins over the 60 ps slew limit at TT
(67.0 ps at worst). The top's step after detailed routing
(``flow/ftl_quad/clock_slew.tcl``, runs record 22) sizes each leaf buffer
whose registers see over 70 ps at SS to the smallest buffer of its threshold
voltage that meets it, and the partition's ECO now runs that step before its
routed repair. The 1.0 partition has no such step, since its worst clock pin
read 46.5 ps at TT.

After detailed routing, the level's own step runs as in the flow, with its
margins (hold 4 ps above zero, slew and capacitance 20% under their limits,
and at the top the port budgets read again on the routed tree and the clock
leaf drivers sized on their routed slew), so an ECO layout is held to what the
1.0 layout was held to. Release 1.0 meets every target on extracted
parasitics, so every miss that this repair finds is one that the ECO made. It
routes its own changes incrementally.

Fill
~~~~

Every filler of the start goes back to its place unless a cell of the ECO now
covers it, and new fill (``eco1_fill_*``) takes the gaps that are left. Only
the fillers under new, moved or resized cells change, so sign-off's comparison
of placements sees the ECO's own cells and those fillers
(``build/eco1/LEVEL/fill/dropped.txt``) and nothing else. The flow's final
stage then connects the supplies, writes the DEF and netlist, extracts the
SPEF and merges the GDS, at the top with the partition ECO's GDS.

The top's database holds the partition's abstract from release 1.0. The
partition ECO's LEF is compared with that of release 1.0 when its views are
written, and on the trial below the two were the same file. The top's
sessions read the partition ECO's Liberty.

Checks on the ECO layouts
~~~~~~~~~~~~~~~~~~~~~~~~~

``make eco1-scan-shift-LEVEL`` runs the scan-shift check on the ECO netlists
(``build/eco1/sim/``), and ``make eco1-layout-checks`` runs the layout checks
of the own-check list (flat timing, receive window, transmit skew, clock
trees, floorplan, SLVT share, IR drop) with ``build/eco1`` as their input and
``build/eco1/checks`` for their reports. ``make eco1-own-checks`` runs both.

Trial edit
~~~~~~~~~~

Until the logical patch exists, the flow was run on the trial edit of
``tests/cases/eco1_edit``, which puts one new scan flop and three gates into
the D cone of one register on each level and replaces the gate that drove D
(five cells added and one removed a level). It changes the function, so only
its layout figures count. The figures come from ``make eco1-ftl_quad`` with
that edit at 248cc62, 6 threads, on the 1.0 databases rebuilt from the frozen
scripts (identical DEF files to the main build of that day). The checks below
ran on the layouts of c77ffcb, whose flow had no repair before routing and no
settling of the new cells; its partition layout was the same, and its top
differed by the places of the five new cells.

.. list-table::
   :header-rows: 1

   * - figure
     - ``ftl_channel``
     - ``ftl_quad``
   * - cells added, removed, resized, moved (fill apart)
     - 5, 1, 0, 0
     - 5, 1, 0, 0
   * - fillers of the start dropped, new fill
     - 10, 10
     - 7, 3
   * - nets rerouted with changed pins, with the same pins, new
     - 8, 1, 4
     - 7, 18, 4
   * - setup WNS at SS, before and after
     - +29.4 ps, +29.4 ps
     - +4.1 ps, +4.1 ps
   * - hold WNS at FF, before and after
     - +10.8 ps, +10.8 ps
     - +2.9 ps, +2.9 ps
   * - new flop's leaf, fanout
     - 18 to 19
     - 29 to 30
   * - other registers of that leaf at SS, before and after
     - 335.3 to 335.7 ps, 338.1 to 339.5 ps
     - 530.4 to 531.4 ps, 530.8 to 532.0 ps
   * - run time of the sessions place, repair, route, fill and final
     - 11.6, 14.9, 10.9, 9.0 and 20.6 s
     - 10.7, 18.7, 37.6, 8.2 and 42.9 s

The one more load and the leaf's new wire put the partition leaf's registers
up to 3.8 ps later, still inside the partition's spread (316.3 to 362.6 ps at
SS). The rerouted wire also changes the load that the leaf buffer's driver
sees, and 4,387 of the partition's 18,050 ``core_clk`` pins came 0.1 ps earlier.
Over the hierarchy (``make eco1-layout-checks``, against the same checks on the
1.0 databases) the ``core_clk`` skew read 116.9 ps against 116.8 ps, because
its earliest register, ``u_chan1/u_arbiter.op_addr[9]``, moved from 471.4 to
471.3 ps. Flat timing read setup +8.9 ps (+8.7 ps on 1.0) and hold +4.3 ps at
FF (+4.3 ps). Every layout check and both scan-shift checks passed, and the
chains that took the new flops grew by one (8,996 and 7,032 flops).

Sign-off's frozen check on the partition's trial layout (``signoff run
signoff/ftl_channel_eco1.toml --only frozen``, with an empty ``except``) kept
ports, pins, pin order and outline; the clock tree failed only on the new
flop and the placement only on the removed gate. Its figures were 5 cells
added, 1 removed, 0 resized, 0 moved and 13 nets rerouted, the same as ours.
The router moved one other net on the partition and 18 at the top (31 on
c77ffcb), where the new cells lie among denser wiring. Neither repair changed
a cell on the trial.

First patches of ECO 1
~~~~~~~~~~~~~~~~~~~~~~

The logical patch of both levels, as its plan stood at 19:40 on the day of the
run (the partition 1,552 cells added and 1,232 removed, 176 of the new cells
flops of the arbiter's age logic; the top 2,660 added and 2,989 removed, with
52 flops of the request skid entry gone), went through ``make eco1-ftl_quad``
at ca03912, 6 threads. Cells are counted
with fill apart, and they include what the repairs added.

.. list-table::
   :header-rows: 1

   * - figure
     - ``ftl_channel``
     - ``ftl_quad``
   * - cells added, removed
     - 1,706, 1,232
     - 3,517, 2,989
   * - cells of the start resized, moved
     - 59, 52 (clock leaf buffers and their neighbours)
     - 17, 57
   * - fillers of the start dropped
     - 2,074 of 52,506
     - 2,513 of 35,858
   * - nets rerouted with changed pins, with the same pins, new
     - 628, 1,243, 1,707
     - 4,477, 12,324, 3,519
   * - setup WNS at SS, before and after
     - +29.4 ps, +25.6 ps
     - +4.1 ps, -0.6 ps
   * - hold WNS at FF, before and after
     - +10.8 ps, +10.8 ps
     - +2.9 ps, +2.9 ps
   * - ``core_clk`` insertion and skew at SS, before and after
     - 316.3 to 362.7 ps (46.3 ps), 316.8 to 364.8 ps (48.1 ps)
     - 489.0 to 588.2 ps, 490.7 to 591.6 ps (the top's registers)
   * - run time of the sessions place, repair, route, fill and final
     - 7.6, 21.8, 23.6, 5.4 and 15.2 s
     - 9.4, 21.1, 234.5, 5.9 and 34.8 s

Both levels routed with no router violation. The top misses setup by 0.6 ps
in the final timing on one path through the new logic, from
``u_bound0.cpl_valid_first`` through a tree of six new AND gates to
``u_clkrst.core_enable_q``, which the routed repair had left at +0.8 ps on its
own extraction; that miss stays open. The router moved the wires of many nets
whose pins did not change (12,324 at the top, 43 of them clock nets), because
it makes way for the new wires in rows that are already full; sign-off's
frozen check counts them in ``nets_rerouted``. The top's own registers came up
to 3.4 ps later at SS, which counts against the 120 ps of ``core_clk`` skew over
the hierarchy (116.8 ps on 1.0).

On these layouts every own layout check passed but flat timing, which found
the same 0.6 ps setup miss at ``u_clkrst.core_enable_q`` (flat hold +5.0 ps at
FF against +4.3 ps on 1.0, +20.6 ps at SS), and both scan-shift checks passed
(``make eco1-own-checks``). The ``core_clk`` skew over the hierarchy read
119.5 ps (472.1 to 591.6 ps at SS) against 116.8 ps on 1.0 and the limit of
120 ps, so the ECO gives away 2.7 ps of that margin, through the top's later
registers; this stays open with the setup miss. Inside the partition every
clock met its limits (``core_clk`` 48.1 ps of skew at SS), drop stayed at 1.85%
(VDD) and 1.91% (VSS) over both levels, utilization at 68.0% and 60.0%, and the
SLVT share at 7.2% over the hierarchy. Sign-off's slack, electrical, clocks,
placement and routing checks passed on the partition ECO (``signoff run
signoff/ftl_channel_eco1.toml --only slack,electrical,clocks,placement,routing``:
36, 13, 22, 4 and 5 items, setup +34.7 ps and hold +10.8 ps as sign-off reads
them). Before the clock slew step the same run failed its clocks check on 124
pins.

Sign-off's frozen check on the partition ECO (``--only frozen``, with the
configuration's empty ``except``) kept ports, pins, pin order and outline. Its
clock tree failed on 235 changes, the 176 new flops and the 59 leaf buffers
that the clock slew step sized, and its placement on 1,284, the 1,232 removed
cells and the 52 neighbours that the legalizer moved beside those buffers. Its
figures were 1,706 cells added, 1,232 removed, 59 resized, 52 moved and 4,809
nets rerouted; ours count the same cells, and the same nets once the removed
ones are added.

Functional fixes: how the edit grew
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The functional fixes of release 1.1 (design review, section Functional fixes of
release 1.1) changed only the top's RTL patch, so the partition's ECO is as
above. At the top they grew the logical patch from 2,731 cells added and 2,992
removed (887 changed points) to 4,583 added and 3,894 removed (about 1,100
points): the load epochs of the erase hold reach the command router's slot
credits and every part of the lookup that holds a load, and the starved-waiter
turn of the miss unit is a 64-way pick. Two earlier forms of the fixes gave
15,695 and 8,176 cells added, and were rewritten for a smaller edit (runs record
24): the epoch is the top bit of the pipeline operation, so no other bit is
renamed, and the flags are registered in each unit, so the new cones start at
flops.

Placed as before, beside their connections, those cells fill the lookup's strip
between the partitions' top edge (193 um) and the SRAM row (219 um) from about
62% to 92% of its area where they gather, global routing leaves hot spots of
230 to 350% there, the repair before routing stops 300 ps or more short, and
detailed routing does not close (63,612 violations at its end). At the top the
place stage therefore places the start's logic cells of that band (y 190 to 222
um; not registers, clock-tree cells, cells on a clock net or held cells) again
together with the new cells, by an incremental global placement at density 0.8
with every other cell held (``ECO1_STRIP_ftl_quad`` and ``ECO1_STRIP_DENSITY``
in ``tools/eco.mk``, ``ECO_STRIP`` in ``flow/eco/eco_place.tcl``); the nets of
the moved cells are routed again. The repair before routing is set at the top to spend
more area for slack (``tools/eco_repair_effort.tcl``), since it may size only the
new cells. The plan also removes a gate that reads an unbuffered input port
(``test_mode``) among other inputs once nothing reads it, where it kept every
such gate before: the fixes remove a reset synchronizer whose bypass cell reads
``test_mode``. With these, the repair before routing ends 16.7 ps short, as ECO 1
alone did, and the top routes with no router violation (runs record 24). The
clock tree's cells and the registers do not move, so the clock tree keeps its
place; the moved cells count in the ECO's figures and goals.

Each new flop joins the nearest leaf of its clock that has room for it (two
new flops a leaf). The 64 epoch flops of the miss unit's waiters lie in about
20 x 20 um beside the logic that reads them (x 102 to 125 um, y 199 to 221 um),
where the nearest leaves filled up at once, so 62 of them took leaves whose
registers' centre lay 25 to 72 um away. The longest of those leaf wires came
out of routing with up to 74.1 ps of clock slew at sign-off's typical corner
against the 60 ps limit, after the route stage had sized 40 leaf drivers of
that gated clock (runs record 24). The top's ECO therefore runs a stage of its
own after placement (``flow/eco/eco_clock_leaves.tcl``; ``ECO1_LEAF_REACH_ftl_quad``,
``ECO1_LEAF_LOADS`` and ``ECO1_LEAF_MIN`` in ``tools/eco.mk``): the far flops
get four leaf buffers of 16 flops each, copies of the nearest leaf driver
(``BUFx4f``, low threshold) fed from that driver's input net, so that they sit
at the tree's leaf depth beside their neighbours. The new leaves read 36 to 58
ps of slew on the stage's own estimates, where the leaves next to them read 71
to 75 ps. After routing the route stage sized 6 leaf drivers where it had sized
40, and sign-off reads at most 48.3 ps at TT on every register clock pin (runs
record 25). The partition's new flops met the clock limits on the leaves that
they took, so its ECO has no such stage.
