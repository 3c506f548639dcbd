Run 24: functional fixes on the ECO 1 RTL, and the top's layout ECO with them
=============================================================================

Build: the main build at 8 threads. The 1.0 databases of both levels were
rebuilt there by make from the frozen scripts, and the partition's ECO 1 by
``make eco1-ftl_channel``; every layout trial below is the top's ECO on those,
with ``make -o eco1-views-ftl_channel -o views-ftl_channel eco1-repair-ftl_quad``
(or ``eco1-route-ftl_quad``), the RTL patch of its row in place of
``eco/eco1/10-top-rtl.patch`` and the flow changes that its row names, which
were tried on a working copy and only the last of which is kept (``tools/eco.mk``,
``flow/eco/eco_place.tcl``). Slack is the repair's own report of its worst path
before routing (global-route parasitics, slow corner) unless noted; overflow is
the incremental global route's. The final layout of the last row was then built
again by ``make eco1-ftl_channel eco1-ftl_quad`` from the committed files
(section Final layout).

Cause
-----

Six faults of the ECO 1 RTL on legal input at the pins, and one of the top
bench, were found after ECO 1 was signed off at the partition and left open at
the top only on its mutant row (design review, section Functional fixes of
release 1.1):

- X1: the command router's occupancy test of a queue entry took the offset
  ``INDEX_W'(entry) - read_index`` three bits wide, so an update in an entry below
  the read index counted as gone and ``cmd_ready`` rose with the update still
  queued behind a held erase.
- X2: ``presetn`` cleared the core half's request synchronizer at once, while its
  acknowledge toggle cleared on the next edge, so the core domain made the last
  access again.
- X3 and X4: the erase hold saw only loads already translated, and one flag per
  die that every load of the die set, later ones included.
- X5: an MSHR waiter replays only while no hit of its die is parked.
- X6: the AXI valids and ``dec_valid`` (and the AXI readies, F2) took their units'
  reset registers, which assert an edge after the synchronized reset.
- X7: the top bench counted a ``CPL_POP`` lost to ``presetn`` twice.

The RTL and the bench
---------------------

The fixes were written on a copy of the patched tree and checked by the bench at
each step; the steps of the bench were written from the interface document and
shown to fail on ECO 1's RTL first. The RTL went through these versions, each
judged by its logical patch on the routed 1.0 top (``tools/eco_plan.py``):

.. list-table::
   :header-rows: 1

   * - version
     - changed points
     - cells added / removed
     - what changed
   * - epoch as the low bit of the pipeline operation; a barrier per waiter
     - 1,141
     - 15,695 / 6,539
     - the new low bit renamed every bit of ``stage0`` to ``stage2``; the
       per-waiter barrier added 8,900 cells to the miss unit (unit synthesis:
       17,332 to 26,199 cells)
   * - epoch as the top bit; one marked waiter, per-half die lookups
     - 1,141
     - 8,176 / 6,110
     - the plan stopped: a removed reset synchronizer's bypass cell was kept,
       since the plan kept every gate that reads an unbuffered input port
       (``test_mode``); ``flow.patch`` lets such a gate go
   * - the mark through the replay candidate register, turn pointer
     - 1,141
     - 5,869 / 4,366
     -
   * - one erase flag for the head command's die; the mark offered beside the
       candidate register
     - 1,100
     - 5,459 / 4,527
     -
   * - a starved waiter holds ``req_ready`` in place of the park barrier
     - 1,097
     - 4,626 / 4,153
     -
   * - the erase flags through a register in each unit, the flip and the head
       die through registers; a replay's epoch at edge 3
     - 1,106
     - 4,536 / 3,840
     -
   * - the turn scan registered; a waiter is marked whatever its credits;
       three quiet cycles
     - about 1,100
     - 4,583 / 3,894
     - ``eco/eco1/10-top-rtl.patch`` as laid out
   * - ECO 1 alone, the same flow and build
     - 887
     - 2,731 / 2,992
     - ``eco/eco1-before-fixes/10-top-rtl.patch``

On the last RTL the twelve runs of the bench passed, and on the top patch before
the fixes the bench failed as it must, in ``cache_order``, ``reset_apb`` and
``reset_core`` with each fault's message (verification document, section
Functional fixes of release 1.1). The map-cache unit bench passed on both
(``tests/unit/lookup/run.sh`` with each patched tree).

Layout trials of the top
------------------------

.. list-table::
   :header-rows: 1

   * - RTL, flow
     - repair before routing
     - overflow (hot spot)
     - detailed route
   * - ECO 1 alone (baseline)
     - 1,284 cells added; -17.9 ps
     - 1,323 over 2,091 nets, mended in 3 passes
     - routes clean (runs record 23)
   * - 5,869 cells, the flow as released
     - 3,013 added; -581 ps (``replay_candidate_mshr`` to ``stage0``)
     - 67,793 over 12,495 nets (289% near x 115, y 203 um)
     - stopped by hand at 188,909 violations after 4 iterations
   * - 5,459 cells; new cells spread by an incremental global placement at the
       level's density 0.75
     - 1,890 added; -317 ps (``stage3_write`` to ``u_wthru.pa``)
     - 1,131 over 2,860 nets (198% near x 130, y 233 um)
     - 21,371 violations, does not close (17,822 at its lowest)
   * - 5,459 cells; a density limit of 80% in 5.4 um bins on new cells
     - -1,175 ps (``mark_mshr`` to ``u_park.candidate_valid``)
     - 265,168 (726% near x 153, y 190 um)
     - not run
   * - 4,626 cells (request hold); the flow as released
     - 2,106 added; -585 ps
     - 27,933 (281%)
     - not run
   * - 4,536 cells (registered flags)
     - 659 added; -863 ps (the turn scan)
     - 4,646 (276% near x 115, y 204 um)
     - not run
   * - 4,476 cells (turn registered); the repair set to spend more area for slack
       (``tools/eco_repair_effort.tcl``)
     - 545 added; -916 ps (``read_index`` to ``slot_credit``)
     - 2,914 (239%)
     - not run
   * - the same, with the start's logic free for sizing (registers and clock tree
       held)
     - stopped: 296 resized cells of the start not legalized into rows
     - not reached
     - not run
   * - 4,521 cells; the same repair setting
     - 588 added; -332 ps (``queue_count`` to ``u_wthru.pa``)
     - 9,188 (246% near x 115, y 201 um)
     - not run
   * - the same with the 80% density limit
     - the same repair
     - 62,254 at placement (352% near x 115, y 202 um)
     - not run
   * - 4,583 cells (the last RTL); the same repair setting
     - 583 added; -318.7 ps (``read_index`` to ``slot_credit``)
     - 229% near x 115, y 201 um
     - 63,612 violations, does not close
   * - 4,583 cells; the start's logic of the strip, y 190 to 222 um (36,429
       cells), placed again with the new cells by an incremental global
       placement at density 0.8, registers and clock tree held; the same repair
       setting
     - 2,234 added; -16.7 ps (``read_index`` to ``u_wthru.depend``)
     - not read
     - 0 router violations; setup -181.8 ps after the route, +1.4 ps after the
       routed repair, hold +4.5 ps (the route stage's own timing)

Every hot spot of the trials lies in the 26 um strip between the partitions'
top edge (y 193 um) and the SRAM row (y 219 um), which holds the lookup
pipeline, the miss unit, the park buffer and the command router. The 12 x 12 um
box at x 109 to 121 um, y 196 to 208 um has 62% of its area in cells in release
1.0 and 92% after the ECO's placement and repair in the trial with 4,521 cells.
Placed beside their connections in the gaps of the strip, the new cells leave
its wiring over capacity, and the repair, which may size only the new cells,
stops hundreds of picoseconds short. The density limit moves the new cells out
of the strip, and their nets then cross it. Placing the strip's own logic again
with the edit gives the new cells room where their connections are; the flow
keeps that step for the top (flow document, section Functional fixes: how the
edit grew).

Final layout
------------

``make eco1-ftl_channel eco1-ftl_quad`` at f4bd04c built both levels' ECOs again
from the committed files (the 1.0 top rebuilt first, since the top's constraints
had changed in a comment); the top came out as in the last trial above. Its
figures (``build/eco1/ftl_quad/figures.txt``):

.. list-table::
   :header-rows: 1

   * - figure
     - ECO 1 before the fixes (runs record 23)
     - with the fixes
   * - cells added, removed, resized, moved
     - 3,562, 2,992, 30, 20
     - 6,373, 3,915, 64, 35,988
   * - nets rerouted (the flow's count)
     - 16,082
     - 51,129 of 77,701
   * - setup at SS, all / ``core_clk`` (final stage)
     - +3.3 / +3.3 ps
     - +4.0 / +4.5 ps
   * - hold at FF, all (final stage)
     - +2.9 ps
     - +3.0 ps
   * - ``core_clk`` tree of the top at SS
     - 490.6 to 591.3 ps
     - 489.1 to 589.1 ps (1.0: 489.0 to 588.2 ps)
   * - router violations
     - 0
     - 0

The partition's ECO is that of runs record 23 (its RTL is unchanged).

Sign-off
--------

``signoff run signoff/ftl_channel_eco1.toml -j 8 --record`` and then
``signoff run signoff/ftl_quad_eco1.toml -j 8 --record`` on these layouts
(runs/signoff_excerpts.rst):

- **SIGNOFF PASS ftl_channel_eco1**, 28 passed: slack 36 of 36 (setup +34.7 ps,
  hold +10.8 ps), bench 17 of 17, gate-level runs 24 of 24, mutants 27 of 30 and
  18 of 20 in control logic, frozen, goals; as in runs record 23, with the
  ECO's bench (the top bench) now holding the fixes' steps.
- **SIGNOFF FAIL ftl_quad_eco1**, 28 passed; failed: clocks; open: mutants.
  Slack 42 of 42: setup +4.1 ps, hold +2.5 ps at FF (before the fixes +4.1 and
  +4.7 ps). Clocks: 7 of 14,251 register clock pins over the 60 ps slew limit at
  TT, worst 74.1 ps at ``u_lookup.u_miss.waiter_epoch_value[55]``, in both modes;
  the route stage's leaf sizing had taken 40 leaf drivers of the miss unit's
  gated clock up to four times their size and left these. Mutants: 24 of 30
  (bar 26) and 13 of 20 in control logic (bar 14), where the control draw
  before the fixes caught 16 of 20; among the seven control survivors are the
  fixes' epoch flag of the read ports' shadow registers and three older terms.
  Frozen 6 of 6, levels 1 of 1, goals 8 of 8 (cells added 6,373 of 7,000,
  removed 3,915 of 3,950, moved 35,988 of 37,000, nets rerouted 61,380 of
  65,000, lookups under updates 741.3 per 1000 cycles), DRC, LVS, bench 24 of
  24, gate-level runs 24 of 24, power and IR.

Own checks on the ECO layouts (``make eco1-own-checks``): all 16 pass. The ``core_clk``
skew over the hierarchy is 117.6 ps of 120 (471.4 to 589.1 ps; 119.4 ps before
the fixes, 116.8 ps in 1.0), flat setup at SS +4.5 ps and hold at FF +4.6 ps
(+3.3 and +5.1 ps before the fixes), the SLVT share 7.4% (7.3%), the static IR
drop of both levels together 1.87% (1.90%), idle over full load 11.6% (11.7%),
rx spread 7.3 to 7.5 ps at SS, scan shift and the reset checks pass. Before the
fixes the hold at sign-off was +4.7 ps and the SLVT share 7.3%; both margins
are smaller now.

Not done: a fix of the seven clock pins (re-attaching the far loads to a nearer
leaf, or a buffer for them, then the route, the final stage and both whole runs
again), steps that catch the new control survivors, and the hold margin back
above +4.7 ps.
