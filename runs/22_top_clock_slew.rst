Run 22: the top's clock leaf drivers sized on the routed slew
===============================================================

Build: the main build at 8 threads, the partition of runs record 21 unchanged,
the top built again from placement at this record's commit. Checks: sign-off's
``--only clocks,slack,electrical`` on the top, and ``make own-checks``.

What failed
-----------

The top's whole sign-off run on 40c5bac (layout of b46c154) failed its clock
check on five register clock pins:

::

    fail slew/func/TT: 67.899 ps (at most 60), u_lookup.stage2[12]$_SDFF_PP0_/CLK; 5 of 14209 pins over

The five are the loads of ``clknet_leaf_7__015475_``, a BUFx3 at (149.3,
236.8) um whose registers lie 43 um apart in one row, three to the west and two
to the east. The route climbs to M6 and M7 on both sides, to y = 260 um in the
west and y = 226 um in the east, and comes out 118 um long against about 50 um
for the row, with four via stacks from M2 to M7 on the way. The tree builder had
sized the buffer on placement estimates, with the clock wire taken as M5, and
saw nothing of the detour. The same net read 74.6 ps at TT on the global-route
estimate, so the detour was already in the global route.

Flow timing at the slow corner reads these nets about 1.38 times the typical
corner (94.7 ps against 68.6 ps at ``u_lookup.stage2[12]``, final layout of
b46c154 timed by the flow's extraction); sign-off's extraction read 0.7 ps less
at TT.

Change
------

``flow/ftl_quad/clock_slew.tcl``, sourced at the start of the top's hook after
detailed routing, extracts the routed layout and looks at every register clock
pin at the slow corner. The leaf buffer of each pin over 70 ps (about 51 ps at
TT) is sized up in place to the smallest buffer of the same threshold voltage
that meets 70 ps on the same wires. The legalizer then moves the neighbours
that the larger cells overlap, and an incremental global route and a detailed
route rewire the nets whose pins moved. The routed repair after it sees the
new arrivals. The partition needs no such step: its worst clock pin read 46.5
ps at TT in its whole run on 95bfef4.

On this build the step found 78 pins over 70 ps on six leaf nets:

.. list-table::
   :header-rows: 1

   * - leaf buffer
     - loads
     - before
     - after
     - worst load, slow corner
   * - ``clkbuf_leaf_7__015475_``
     - 5
     - BUFx3, SLVT
     - BUFx5, SLVT
     - 94.6 to 65.4 ps
   * - ``clkbuf_leaf_59__015483_``
     - 33
     - BUFx5, LVT
     - BUFx6f, LVT
     - 72.8 to 61.2 ps
   * - ``clkbuf_leaf_62__015483_``
     - 26
     - BUFx5, LVT
     - BUFx6f, LVT
     - 71.9 to 59.1 ps
   * - ``clkbuf_leaf_105_core_clk``
     - 11
     - BUFx5, RVT
     - BUFx6f, RVT
     - 73.2 to 62.2 ps
   * - ``clkbuf_leaf_102_core_clk``, ``clkbuf_leaf_107_core_clk``
     - 14 each
     - BUFx2, RVT
     - BUFx4f, RVT
     - 70.1 to 39.1 and 40.2 ps

The legalizer moved about 80 neighbouring cells by a few sites, and the
rerouting of 111 nets took 2 s with no router violation left.

Flat setup after the first build
--------------------------------

The first build with the step passed the top's sign-off clock check (worst
50.3 ps at TT), slack (42 of 42, setup +4.1 ps, hold +4.1 ps) and electrical
checks, but the own flat timing failed by 3.8 ps at ``axi_wdata[60]``:

::

    FAIL  func slow setup wns -3.8 ps, tns -3.8 ps, 1 failing endpoints

The top alone read +23.6 ps at that output. Timed flat, the reference register
of the port budgets lies inside a partition (``u_chan2``'s read queue), and the
path keeps 8.5 ps of reconvergence credit where the top alone keeps far more,
so the gap was 27.4 ps, over the 25 ps of setup margin that the top's routed
repair gives the core-clock outputs (runs record 21 had measured 20.9 ps at
``axi_wstrb[14]``). The margin is now 35 ps; the routed repair met it with
+4.0 ps left.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - b46c154 (runs record 21)
     - this record
   * - top register clock pins over 60 ps at TT (sign-off)
     - 5 of 14,209, worst 67.9 ps
     - 0 of 14,209, worst 50.3 ps (``u_lookup.stage2[12]``), first build
   * - top: sign-off slack / electrical
     - 42 of 42 (setup +4.1 ps, hold +4.1 ps) / 13 of 13
     - 42 of 42 / 13 of 13 on both builds (first build: setup +4.1 ps, hold
       +4.1 ps)
   * - top alone, final stage, setup / hold
     - +4.1 / +2.9 ps
     - +4.1 / +2.9 ps
   * - flat, func: setup SS / hold SS / hold FF
     - +2.7 / +20.8 / +4.4 ps
     - +8.7 / +20.8 / +4.3 ps
   * - ``core_clk`` over the hierarchy, SS
     - 471.4 to 588.2 ps, skew 116.8 ps
     - the same
   * - rx spread SS / FF; tx skew SS
     - 7.3 to 7.5 / 2.3 to 2.4 ps; -33.2 to +7.8 ps
     - the same; -33.2 to +7.8 ps
   * - top cells, hold buffers
     - 75,504, 2,281
     - 75,507, 2,284
   * - idle power share
     - 12.2%
     - 12.3%

The second column is the build with the 35 ps margin unless marked. Every own
check passes on it (``make own-checks``). The sign-off clock check took 38
minutes on 8 cores on the first build; on the second build the clock check was
left to the whole run, since the leaf buffers sized are the same six. The
whole run of ``make signoff`` on a clean checkout of 8f698f1, whose final DEFs
equal this build's, passed the top's clock check (16 of 16, worst 50.3 ps at
TT) and slack (42 of 42, setup +4.1 ps, hold +4.1 ps).

Not run on this layout before the whole sign-off: gate-level simulation, DRC,
LVS and the mutant check, which the layout does not change.
