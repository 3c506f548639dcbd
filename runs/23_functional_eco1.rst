Run 23: functional ECO 1 on the routed 1.0 databases
====================================================

Build: the main build at 8 threads. The 1.0 databases of both levels were
rebuilt there by make from the frozen scripts, and the ECO was made on them by
``make eco1-ftl_channel`` at f7397a3, then ``make eco1-ftl_quad`` at cf37fe6 on
that partition ECO, which the second run did not rebuild. The top's ECO was
then made again with the route stage of 8178a71 (section Top). Figures are from
``build/eco1/LEVEL/figures.txt`` and the final-stage reports in
``build/eco1/LEVEL/timing_final/``, those of the final top ECO from a copy of
the build that holds the same layout. Setup is at SS with 5% OCV, hold at FF,
both on extracted parasitics.

Cause
-----

Release 1.0 broke rules of its own specification in five rows of the design
review, four found in the review of the request-port and arbiter changes and
one in the review of ECO 1 itself:

.. list-table::
   :header-rows: 1

   * - row
     - level
     - fault in 1.0
   * - P1
     - top
     - the 7-cycle hit rule counts from the edge that moves a request out of the
       skid entry, which no port shows; the map-cache unit bench times hits up to
       3,748 cycles from the handshake
   * - P2
     - top
     - a map update that waits for a write-tracking entry holds back every request,
       so steady updates hold lookups near zero (4.6 per 1000 cycles in
       ``workload``)
   * - P3
     - top
     - ``cmd_ready`` returns to 1 while an update still waits behind an erase, so
       loads taken after it get the old PA
   * - A3
     - partition
     - stamps compared modulo 1024 (reads) and 256 (commands) rank a request
       that waited through a whole stamp range as younger, and can leave a
       decision with no oldest request
   * - R2
     - top
     - ``req_ready``, ``cmd_ready`` and ``pd_ready`` stay 1 in the first cycle of a
       core reset, and a transfer taken on the second edge is cleared by it

Method
------

The logical patch is derived, not written by hand (flow document, section
Functional ECO 1: the logical patch). The patched RTL of each level is
synthesized with the frozen script, and that netlist is compared with the
routed 1.0 netlist point by point, by simulation and then SAT sweeping. Each
changed point gets a new cone copied from the new netlist down to nets that the
routed one already has, and new registers are scan flops stitched into the
chain beside a register that they connect to. The result is an odb script that
finds every object by name. In the partition the change is the two age matrices
of the arbiter, with 176 new flops in the read queues, slots and matrices that
count wraps of the arrival stamps. At the top it is the request stage, write
tracking, the miss unit's waiters, the park buffer and the command router, and
the 52 flops of the request skid entry go.
Three proofs (the patched netlist against the new one register by register,
the new one and the patched netlist against the patched RTL) judge the plan.

The physical flow runs that script on the final 1.0 database and never builds a
floorplan, a global placement or a clock tree again (flow document, section
Functional ECO 1: the physical flow). New cells are placed at the mean of their
connections with every other cell locked, and each new flop moves to the
nearest leaf of its clock with room, at most two new flops a leaf. The new
logic is repaired on global-route estimates with the start held, the nets whose
pins changed are routed again incrementally, the level's own steps after
detailed routing run as in the 1.0 flow (at the partition now also the clock
leaf sizing of runs record 22), and the start's fill goes back wherever no new
cell covers it.

Partition
---------

::

    cells (fill apart)
      added    1706
      removed  1232
      resized  59
      moved    52
    fill: 52506 cells at the start, 50432 kept in place, 2776 new or moved
    nets
      rerouted 1871 of 51327 (628 with changed pins, 1243 with the same pins)

Of the 1,706 cells added, 1,552 are the plan's and the rest the repairs'. The
59 resized cells are all clock leaf buffers (58 ``BUFx2`` to ``BUFx4f`` and one
``BUFx4f`` to ``BUFx5``), sized for the new flops on their leaves, and the 52
moved cells are their neighbours, moved by the legalizer. The 176 new flops sit
on 89 leaves.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - ECO 1
   * - cells added / removed / resized / moved
     -
     - 1,706 / 1,232 / 59 / 52
   * - nets rerouted (changed pins, same pins); new; removed
     -
     - 1,871 (628, 1,243); 1,707; 1,232
   * - cells, standard-cell area (final stage, fill apart)
     - 51,001, 10,396 um2
     - 51,475, 10,486 um2
   * - setup WNS at SS: all / ``core_clk`` / ``rclk`` / ``txclk`` / ``txclk_fwd``
     - +29.4 / +29.4 / +124.8 / +327.3 / +34.3 ps
     - +25.6 / +25.6 / +124.8 / +327.1 / +34.3 ps
   * - hold WNS at FF: all / ``core_clk`` / ``rclk`` / ``txclk`` / ``txclk_fwd``
     - +10.8 / +12.5 / +14.6 / +10.8 / +57.8 ps
     - the same
   * - failing total, setup and hold
     - 0
     - 0
   * - ``core_clk`` insertion and skew at SS
     - 316.3 to 362.7 ps, 46.3 ps
     - 316.8 to 364.8 ps, 48.1 ps
   * - ``core_clk`` insertion and skew at FF
     - 198.1 to 223.5 ps, 25.4 ps
     - 197.2 to 225.5 ps, 28.3 ps
   * - ``txclk`` and ``rclk`` trees at SS
     - 210.5 to 239.3 ps; 185.0 to 203.2 ps
     - 210.5 to 239.5 ps; 185.0 to 203.2 ps
   * - rx spread at SS / FF (17 bits, data less insertion)
     - 7.5 / 2.7 ps
     - the same
   * - ``core_clk`` tree pins
     - 18,049
     - 18,225

On the 89 leaves that took new flops, the other registers' arrivals at SS
moved by -7.0 to +15.9 ps: later on leaves that took two loads and kept their
buffer, earlier on those whose buffer was sized up. The latest of them
(352.8 ps) stays inside the partition's spread.

Sign-off's frozen table and goals on this layout (``signoff run
signoff/ftl_channel_eco1.toml --only frozen,goals`` on the same build, with the
configuration of 2e3a1f0) kept ports, pins, pin order, outline and the clock
tree apart from the 235 listed exceptions:

::

    PASS  frozen       6 of 6 items passed, 108 s
            note: clock_tree: frozen.except allows 235 changes
    ERROR goals        4 of 5 items passed, 0 s
            error die_area_um2: this run measured no figure die_area_um2; it has cells_added, cells_moved, cells_removed, cells_resized, nets_rerouted

The frozen run's figures are the same as ours but for ``nets_rerouted``,
4,809 against our 1,871, because it also counts the 1,707 new and 1,232
removed nets. The goals on the ECO's own figures passed: cells added 1,706 (at
most 1,950), removed 1,232 (at most 1,232), moved 52 (at most 500), nets
rerouted 4,809 (at most 6,000). The goal that errs is the die area of the
locked limits, which only the checks left out of this run measure.

``make eco1-eq-final-ftl_channel`` (cfd2ffe) proved the partition's final ECO
netlist equal to the new netlist register by register (EQUIVALENT, 7.9 s) and
to the patched RTL (EQUIVALENT, 27.7 s).


The whole sign-off of the ECO partition (``signoff run
signoff/ftl_channel_eco1.toml -j 8`` on the same build, at 2e3a1f0) ended in
2,503 s:

::

    FAIL  mutants      1 of 2 items passed, 2503 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside); see /var/cache/mimulus-build/signoff/ftl_channel_eco1/mutants/mutants.csv
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for ftl_channel_eco1: run once with --record, and commit it
    SIGNOFF FAIL ftl_channel_eco1 (not signed off): 27 passed; failed: mutants, record; not applicable: macros, antenna, rebuilt, levels, faults

Every other check passed: slack 36 of 36 (setup +34.7 ps, hold +10.8 ps as
sign-off reads them), electrical 13 of 13, clocks 22 of 22, frozen 6 of 6,
goals 5 of 5 (the die area 16,696 um2 among them), equivalence and the RTL
check 5 of 5 each, bench 17 of 17 (its runs 70 s), gate-level simulation 24 of
24, coverage 3 of 3, DRC on 36 of the 171 windows, LVS 7 of 7, grid, drop,
power and routing. Release 1.0's partition caught 26 of 30 mutants. Two of the
five survivors here lie in the ECO's new logic: an inverted pop term of the
read queues' turn count (``u_read_queue.g_die[3].past_after_pop``) and the
inverted compare of front turns in the read age matrix
(``u_age_matrix.older_next``). The held-reads step of the bench patch was made
to catch such mutants after this run (3e0b7d6: the array reads after the hold
must leave exactly in age order, and the held read must have waited for a
whole turn of 1024 later reads).

The second whole run (``signoff run signoff/ftl_channel_eco1.toml -j 8
--record`` on the same layout and build, with the patches of 9acdf2a, which
hold that step) caught 27 of 30 mutants (90%) and 18 of 20 in control logic
(90%), against bars of 85% and 70%; neither wrap-count mutant survived. It
still ended SIGNOFF FAIL, on the pending row alone:

::

    FAIL  mutants      2 of 3 items passed, 2480 s
            fail pending/*: nothing fails under the pending row ftl_channel_eco1:mutants: remove the row
    SIGNOFF FAIL ftl_channel_eco1 (not signed off): 27 passed; failed: mutants; not applicable: macros, antenna, rebuilt, levels, faults, record

Its other figures: slack 36 of 36 (setup +34.7 ps at ``tx_dq[15]``, hold
+10.8 ps), clocks 22 of 22 (worst clock pin 48.7 ps at TT, limit
60), coverage 97.4% of lines and 95.5% of branches, drop 0.107% (VSS), bench
17 of 17 with its runs taking 86 s against the aim of 40 s.

The third whole run (``signoff run signoff/ftl_channel_eco1.toml -j 8
--record`` on the same layout and build at 19c6219, where the pending row is
gone) passed:

::

    PASS  slack        36 of 36 items passed, 245 s
    PASS  frozen       6 of 6 items passed, 178 s
    PASS  clocks       22 of 22 items passed, 1065 s
    PASS  coverage     3 of 3 items passed, 1181 s
    PASS  bench        17 of 17 items passed, 1797 s
            note: the runs took 74 s in all; over 40 s makes gatesim and mutants slow
    PASS  mutants      2 of 2 items passed, 2696 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       33 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ftl_channel_eco1: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record

The mutant check caught 27 of 30 over all modules and 18 of 20 in control
logic (``mutants.csv`` of that run), with the same survivors as the
``--only`` run of 3284ecd (verification document, section Mutants). The 28
passed checks include lock. The 33 figures are committed in
``runs/signoff.csv``.

Top
---

The first top ECO (``make eco1-ftl_quad`` at cf37fe6) missed setup by 0.4 ps
and moved one clock leaf buffer. Its figures are in the column "first ECO" of
the table below, and its failures at the end of this record. The final top ECO
was made with the route stage of 8178a71: the routed repair holds the cells of
the clock tree in place (``ECO_HOLD_CLOCK_CELLS``, which 9d44c58 gave the
route stage), and a last setup round on extracted parasitics aims 3 ps above
zero with the hold margin of the flow (``tools/eco_route_close.tcl``). Its
figures are from ``make eco1-ftl_quad`` at baf8717 in a copy of the main build
(``eco1/ftl_quad/figures.txt`` there), whose final DEF, netlist and SPEF are
md5-identical to the main build's:

::

    cells (fill apart)
      added    3562
      removed  2992
      resized  30
      moved    20
    fill: 35858 cells at the start, 33287 kept in place, 4201 new or moved
    nets
      rerouted 16082 of 77701 (4403 with changed pins, 11679 with the same pins)
      new      3564
      removed  2993

The plan added 2,731 cells and removed 2,992, the 52 flops of the request skid
entry among them, and added no register. The repairs added the rest. Of the
rerouted nets, 11,679 kept their pins, since the router moved their wires to
make way for the new ones in rows that are already full. Among them are 33
clock nets of the top.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - first ECO, cf37fe6
     - final ECO, 8178a71
   * - cells added / removed / resized / moved
     -
     - 3,562 / 2,992 / 25 / 40
     - 3,562 / 2,992 / 30 / 20
   * - nets rerouted (changed pins, same pins); new; removed
     -
     - 16,113 (4,403, 11,710); 3,564; 2,993
     - 16,082 (4,403, 11,679); 3,564; 2,993
   * - cells, standard-cell area (final stage, fill apart)
     - 75,507, 10,999 um2
     - 76,077, 11,042 um2
     - not read
   * - setup WNS at SS: all / ``core_clk`` / forwarded clocks
     - +4.1 / +10.9 / +4.1 ps
     - -0.4 / -0.4 / +4.0 ps
     - +3.3 / +3.3 / +4.0 ps
   * - setup failing total at SS
     - 0
     - -0.4 ps (one endpoint)
     - 0
   * - hold WNS at FF: all / ``core_clk`` / ``pclk``
     - +2.9 / +4.3 / +2.9 ps
     - +2.9 / +5.1 / +2.9 ps
     - +2.9 / +5.1 / +2.9 ps
   * - the top's own ``core_clk`` tree at SS (insertion, skew)
     - 489.0 to 588.2 ps, 99.2 ps
     - 490.5 to 591.3 ps, 100.7 ps
     - 490.6 to 591.3 ps, 100.7 ps
   * - the same at FF
     - 284.4 to 376.3 ps, 91.9 ps
     - 284.9 to 377.9 ps, 93.0 ps
     - 284.9 to 377.9 ps, 93.0 ps
   * - ``core_clk`` tree pins of the top
     - 14,068
     - 14,016
     - 14,016
   * - ``pclk`` tree at SS
     - 214.3 to 219.9 ps
     - 212.5 to 218.4 ps
     - 212.5 to 218.4 ps
   * - router violations
     - 0
     - 0
     - 0

The worst setup endpoint of the final ECO is now in the miss unit, and the
endpoint that failed in the first ECO has 9 ps:

::

    u_lookup.u_miss.waiter_flight[35]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_R) 1357.45 1354.11    3.35 (MET)
    u_lookup.stage0[61]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R) 1330.35 1321.35    9.00 (MET)

Sign-off's frozen check on the final top ECO (``signoff run
signoff/ftl_quad_eco1.toml --only frozen``, with the frozen table of 9d44c58,
whose clock-tree exceptions are the 52 removed skid registers) passed 6 of 6
items. Ports, pins, pin order, outline and the clock tree are kept. It counts
22,639 nets rerouted, our 16,082 with the 3,564 new and 2,993 removed nets.

On the ECO layouts of both levels the own clock-tree check over the hierarchy
(``own-clock-tree-ftl_quad``) reads the ``core_clk`` tree at 471.9 to 591.3 ps
at SS, a skew of 119.4 ps of the 120 ps target, against 471.4 to 588.2 ps and
116.8 ps on release 1.0. The check passes, but 2.6 ps of the margin is gone.
The top's detailed route rerouted 33 of its clock nets among the nets that kept
their pins, and the gated ``u_lookup.u_park`` branch arrives 3.1 ps later. The
flat timing check over the hierarchy (``own-flat-timing``) on the ECO layouts
gives setup +3.3 ps and hold +5.1 ps at FF (release 1.0: +4.3 ps).

The ECO flow repeats exactly. ``make eco1-ftl_channel eco1-ftl_quad`` in a copy
of the build gave DEF, netlist and SPEF md5-identical to those of the main
build, and GDS files that differ only in their time stamps.

Sign-off's mutant check of the ECO top (``signoff run
signoff/ftl_quad_eco1.toml --only lock,design,bench,mutants -j 4`` in a separate
checkout of main at 19c6219, with the final bench) caught 24 of 30 mutants over
all modules, against a bar of 26, and 16 of 20 in control logic, which passes.
The check ends OPEN on its row of ``signoff/pending``. An earlier mutant run
caught 23 of 30, and the bench steps of cd7d153, bf9592f and 3cb926c in
``eco/eco1/20-top-tb.patch`` catch three of its survivors, in the command
router (94), the lookup credit (13) and the MSHR waiters (90). The survivors
are listed in the verification document, section Mutants.

The whole sign-off of the ECO top, ``signoff run signoff/ftl_quad_eco1.toml -j
8 --record`` on the main build:

**SIGNOFF OPEN ftl_quad_eco1**, at bc9033b in 3,862 s: 29 checks passed (lock
among them), open only on mutants, 24 of 30 over all modules (bar 26) on its row
of ``signoff/pending``, with 16 of 20 in control logic; N/A antenna, rebuilt,
faults, record (33 figures written to ``runs/signoff.csv``). Slack 42 of 42
(setup +4.1 ps, hold +4.7 ps; release 1.0: +4.1 and +4.1 ps), clocks 16 of 16,
levels 1 of 1 (the partition's PASS on the same GDS and RTL), frozen 6 of 6,
goals 8 of 8 (``lookups_under_updates_per_kcycle`` 741.3, at least 500), DRC,
LVS, gate-level runs 24 of 24, power and IR.

What failed or went unchecked
-----------------------------

- On the first real patch, with each new flop on its nearest leaf, 26 flops
  went onto one leaf of 18 registers and the partition's ``core_clk`` skew read
  70.6 ps at SS against its 60 ps (c026cb3, which limits a leaf to two new
  flops). With that limit, sign-off's clock check found 124 of the partition's
  clock pins over the 60 ps slew limit at TT, on leaves whose new loads lie far
  from their buffer (ca03912, which gives the partition's ECO the top's clock
  leaf sizing before its routed repair). The layout above is the one with both
  changes.
- The partition's first whole sign-off failed its mutant check (25 of 30
  against a bar of 85%), with two survivors in the new wrap counts, and its
  record check. With the bench that took on those survivors, the second run
  caught 27 of 30 and failed only because ``signoff/pending`` still listed the
  mutant row. The row was removed (19c6219), and the third run passed.
- The first top ECO missed setup by 0.4 ps at ``u_lookup.stage0[61]``. The
  path started at ``u_lookup.u_miss.waiter_tag_value[107]``, passed three
  buffers of the start with slews up to 182 ps, and ended in seven new gates
  (``eco1_g672`` to ``eco1_g679``). The routed repair had found 32 endpoints
  failing by up to 17.4 ps on its own extraction and ended at +0.567 ps, which
  the final stage's extraction read as -0.39 ps. The last setup round of
  8178a71, aimed 3 ps above zero, closes it at +3.3 ps.
- Sign-off's frozen check of the first top ECO failed on one moved clock leaf
  buffer:

  ::

      FAIL  frozen       5 of 6 items passed, 151 s
              fail clock_tree: 1 changes: clkbuf_leaf_3__015482_ (was BUFx2_ASAP7_75t_SL on clkbuf_0__015482_.Y at 344.196 257.04 R0, is BUFx2_ASAP7_75t_SL on clkbuf_0__015482_.Y at 344.358 256.77 MX)

  It was one of the 40 moved cells. The route stage of 8178a71 holds the
  clock tree's cells through the routed repair, and the final ECO moves 20
  cells and passes the frozen check.
- The partition's setup margin fell from +29.4 to +25.6 ps on ``core_clk``,
  on paths through the new age logic.
- The ``core_clk`` skew over the hierarchy grew from 116.8 to 119.4 ps of
  120 ps. No margin may be given away, so this stays open. The top's clock
  nets rerouted by the detailed route and the later ``u_lookup.u_park``
  branch are the cause.
- The ECO top's mutant check catches 24 of 30 over all modules (bar 26). It
  stays open in ``signoff/pending``.
- The bench check's twelve runs took 74 s in the partition's third whole run,
  against the aim of 40 s.
- Not run: ``make signoff`` on a clean checkout, ``signoff run --release`` at
  either ECO level, and a timed ``.ci/run`` on a clean checkout since CI was
  changed to run its steps side by side. Release 1.1 is therefore not made.
