Own layout checks
=================

The sign-off command times each level on its own, with the partition at the top
standing as its timing view, and it does not measure several targets of the
specification. A set of short checks of our own reads the final layout of each
level and covers the rest: timing over the whole hierarchy, the receive window
and transmit skew of the flash channels, clock insertion and skew across the
levels, utilization and channels on the routed layout, the SLVT share and the
split of the static IR drop between the levels. ``make signoff`` runs them after
the sign-off of both levels (``make own-checks``), and each one fails the run
where its limit is broken or where it cannot run, for example on a missing file
or an unparsed report.

Each check reads ``LEVEL/final/`` of the build folder: the netlist, SPEF, DEF and
database that the final stage writes. The timing checks link the top's netlist
with the partition's, keep the hierarchy, and read the partition's SPEF under
each of ``u_chan0`` to ``u_chan3``, so every path inside and across the
partitions is timed with extracted parasitics. Each corner and mode is a session
of its own, with the constraints of the mode from ``constraints/`` and clocks
propagated. Reports go to ``checks/LEVEL/`` in the build folder.

Checks
------

.. list-table::
   :header-rows: 1

   * - check (make target)
     - reads
     - limit
   * - flat timing (``own-flat-timing``)
     - the top with its four partitions, func and shift, slow and fast
     - no negative setup slack at the slow corner, no negative hold slack at
       either corner, and no loaded net without parasitics
   * - receive window (``own-rx-window-NAME``)
     - each channel's 17 capture flops, func, slow and fast
     - data delay less the capture flop's ``rclk`` insertion spreads under 80 ps
       over the channel
   * - transmit skew (``own-tx-skew-NAME``)
     - each channel's 20 transmit outputs and its forwarded clock, func, slow
       and fast
     - each output changes within 100 ps of the forwarded edge at the top's
       pins, and 90 ps at the partition's
   * - clock tree (``own-clock-tree-NAME``)
     - every register and SRAM clock pin of each clock, func, slow and fast
     - ``core_clk`` insertion under 650 ps and ``txclk``, ``rclk`` under 380 ps
       from the port; skew under 60 ps per domain in a partition and under
       120 ps for ``core_clk`` over the hierarchy
   * - utilization and channels (``own-floorplan-final``)
     - the final DEF of each level
     - utilization within 5% of 68% (partition) and 62% (top), channels
       between partitions under 12 um
   * - SLVT share (``own-slvt``)
     - the final DEF of each level
     - SLVT under 25% of the cells at each level and over the whole quad
   * - IR drop split (``own-ir-drop``)
     - the final database of each level, typical corner
     - 1% inside the partition, 2% at the top, 3% for both together, on
       ``VDD`` and ``VSS``

NAME is ``ftl_channel`` or ``ftl_quad``. The checks at the partition level look
at its own pins. At the top they look at the top's pins and reach every register
inside the partitions.

Flat timing
~~~~~~~~~~~

At the top the partition's internal crossings (``core_clk`` with ``txclk`` and
``rclk``) are not named in the top's constraints. ``checks/ftl_quad_crossings.sdc``
restates the partition's own bound for them under the top's clock names, 800 ps
with no hold relation, for the reasons given in the constraints document's
section Exceptions. Nothing else is added to the top's constraints. Since the
partitions are timed as netlists, the mean clock arrival that the port budgets
refer to is taken over every register of the quad, the partitions' included.

Receive window
~~~~~~~~~~~~~~

For each bit the data delay is its arrival at the capture flop's D pin less its
arrival at the port, and the insertion is the ``rclk`` arrival at that flop's
clock pin. Both are late arrivals at the slow corner and early ones at the fast
corner, which bound the setup and the hold side of the window. The check also
fails when a channel does not have exactly 17 capture flops behind its pins.

Transmit skew
~~~~~~~~~~~~~

Each output's earliest arrival (rise or fall) is taken against the forwarded
clock's early arrival at its port, and its latest against the late one. The two
share the path from the clock port to the launch leaf, which is thus not derated
against itself. The partition is held to 90 ps, its share of the window by the
constraints document's section Port budgets.

Clock tree
~~~~~~~~~~

Insertion is the latest arrival at a clock pin, from the clock port of the level.
Skew is the difference between the latest and the earliest of those arrivals in a
group. The 17 receive capture flops and the 20 transmit launch flops are clocked
apart from their domains on purpose (see the flow document's section Clock tree
and routing). They are grouped as the flash leaves of their clock, held to the
same insertion limit, and judged for skew among themselves. At the top,
``core_clk`` is judged over every register and SRAM of the quad for the 120 ps,
and within each partition copy for the 60 ps.

Utilization and channels
~~~~~~~~~~~~~~~~~~~~~~~~

``checks/final_floorplan.py`` runs the floorplan check (``flow/check_floorplan.py``)
on the final DEF and keeps its utilization and channel rules. Utilization is
counted as the specification defines it and with the same band as at
placement. The other rules of that check belong to placement, and its scan-chain
trace does not follow the inverter pairs that timing repair puts into a chain.

IR drop split
~~~~~~~~~~~~~

The drop of each level is solved on its own grid at the typical corner (0.7 V).
The partition is fed over its M5 supply straps. The top is fed at one bump of
each net in every 40 um square, at the crossing of that net's M9 and M8 straps
nearest the middle of the square, and each partition copy draws the partition's
own power, each SRAM 2 mW. Cell power comes from an activity of 0.2 transitions a
cycle on every data net, with the clocks toggling every cycle. The levels' drops
add, so ``checks/ir_split.py`` judges each against its share and their sum
against the 3% of the specification's section Floorplan.

Clock-path slew
~~~~~~~~~~~~~~~

The constraints set no ``set_max_transition`` on clock paths, so no check of
clock-path slew is written. The clock-pin slew is judged by the sign-off's
clock checks.

Bad case
--------

``tests/cases/checks_bad`` holds a small top of four partitions, laid out like a
build folder, that breaks a limit of each check. ``make checks-bad`` runs every
check on it and passes only when each one fails on the line that names the
broken limit. CI runs it. The IR split is judged there on two hand-written
reports, since a grid cannot be written by hand in a useful size.

.. list-table::
   :header-rows: 1

   * - check
     - failure seen on the bad case
   * - flat timing
     - ``func slow setup wns -224.3 ps``
   * - receive window
     - spread 218.6 ps (slow), at both levels
   * - transmit skew
     - outputs up to 268.9 ps (partition) and 268.2 ps (top) after the edge
   * - clock tree
     - ``core_clk`` skew 211.3 ps at the partition and over the hierarchy
   * - utilization and channels
     - utilization 2.7% and 0.0%, channels of 14 um
   * - SLVT share
     - 100% in the partition, 99% over the quad
   * - IR drop split
     - 1.3% in the partition against 1%, 3.1% together

Results
-------

The figures below come from one run of the checks above, with ``CHECKS_INPUT``
set to a build of commit 69df083 whose partition and top passed their final
stage at 01:22 and 01:27 on 24 December. The slow corner comes first and the
fast one in brackets. The four channels of the top gave the same figures to
0.1 ps, since their copies and pin wires are alike. The whole set took about
eight minutes on four threads; a flat session of the top takes about 35 s and
1.7 GB.

.. list-table::
   :header-rows: 1

   * - check
     - ``ftl_channel``
     - ``ftl_quad``
     - verdict
   * - flat timing, func
     - not run (timed by the sign-off)
     - setup +25.6 ps, hold +13.2 ps (+3.6 ps)
     - pass
   * - flat timing, shift
     - not run (timed by the sign-off)
     - setup +115.9 ps, hold +13.2 ps (+3.6 ps)
     - pass
   * - receive window, data delay less insertion
     - -37.1 to 2.1 ps, spread 39.2 ps (-17.7 to -1.3 ps, 16.3 ps)
     - -37.6 to 2.7 ps, spread 40.3 ps (-17.8 to -1.0 ps, 16.8 ps)
     - pass
   * - transmit outputs against the forwarded edge
     - -23.5 to -16.2 ps (-13.3 to -8.7 ps)
     - -23.3 to -15.3 ps (-13.1 to -8.3 ps)
     - pass
   * - ``core_clk`` insertion and skew
     - 402.5 to 443.1 ps, 40.6 ps (233.3 to 257.0 ps, 23.6 ps)
     - 510.4 to 563.1 ps, 52.7 ps over the quad and 40.6 ps in each copy
       (309.4 to 342.2 ps, 32.8 ps and 23.6 ps)
     - pass
   * - ``txclk`` tree and flash leaf insertion
     - 267.4 to 271.0 ps, 282.7 to 284.7 ps
     - 269.3 to 272.9 ps, 284.6 to 286.6 ps
     - pass
   * - ``rclk`` tree and flash leaf insertion
     - 320.5 to 325.5 ps, 61.4 to 63.0 ps
     - 322.4 to 327.4 ps, 63.3 to 64.9 ps
     - pass
   * - utilization, channels
     - 74.7% (10,810 um2 of cells and taps over 14,474 um2)
     - 59.1%, channels of 8.42 um
     - the partition fails
   * - SLVT share
     - 0.5% (243 of 53,452 cells)
     - 4.9% (3,372 of 68,739), 1.5% over the quad (4,344 of 282,547)
     - pass
   * - static IR drop on ``VDD`` and ``VSS``
     - 0.264% and 0.256% at 58.5 mW
     - 1.557% and 1.471% at 317 mW, 1.82% and 1.73% with the partition's
     - pass

The worst hold path over the hierarchy runs from the codeword merge's output
register to ``dec_data[24]`` (+3.6 ps at the fast corner), where the top's own
final timing report, against the partition's view, reads +11.1 ps. The port
budgets count from a mean that lies later once the partitions' registers are in
it.

The partition fails the utilization band in both builds that were checked. The
main build's partition at commit c5a7a73 (final stage at 00:56) read 73.6%
against 69.8% for its placement, and passed every other check with a receive
spread of 29.6 ps, transmit outputs from -23.0 to -18.7 ps, a ``core_clk`` skew
of 33.5 ps, 1.9% SLVT and 0.27% of IR drop. The cells added after placement by
the clock tree and the timing repairs take it past the band.
