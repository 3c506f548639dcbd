Run 24: functional fixes on the ECO 1 RTL, and the top's layout ECO with them
=============================================================================

Build: the main build at 8 threads. The 1.0 databases of both levels were
rebuilt there by make from the frozen scripts, and the partition's ECO 1 by
``make eco1-ftl_channel``; every layout trial below is the top's ECO on those,
with ``make -o eco1-views-ftl_channel -o views-ftl_channel eco1-repair-ftl_quad``
(or ``eco1-route-ftl_quad``) and the RTL patch of its row in place of
``eco/eco1/10-top-rtl.patch``, the flow changes of ``eco/eco1-fixes/flow.patch``
as each row says. Slack is the repair's own report of its worst path before
routing (global-route parasitics, slow corner) unless noted; overflow is the
incremental global route's.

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
   * - the turn scan registered; a waiter is marked whatever its credits (the
       staged patch, with three quiet cycles)
     - about 1,100
     - 4,583 / 3,894
     - the staged ``eco/eco1-fixes/10-top-rtl.patch``
   * - ECO 1 alone, the same flow and build
     - 887
     - 2,731 / 2,992
     - ``eco/eco1/10-top-rtl.patch``

On the staged patches ``make eco1-fixes-bench`` passed all twelve runs and ``make
eco1-fixes-bench-bad`` failed as it must (verification document, section
Functional fixes staged for release 1.1). The map-cache unit bench passed on the
fixed RTL (``tests/unit/lookup/run.sh`` with the patched tree).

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
     - 21,371 violations, does not close (DRT-9910, 17,822 at its lowest)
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
   * - 4,476 cells (turn registered); repair at ``-area_per_period`` 20
     - 545 added; -916 ps (``read_index`` to ``slot_credit``)
     - 2,914 (239%)
     - not run
   * - the same, with the start's logic free for sizing (registers and clock tree
       held)
     - stopped: DPL-0033, 296 resized cells of the start not in rows
     - not reached
     - not run
   * - 4,521 cells; ``-area_per_period`` 20, effort high
     - 588 added; -332 ps (``queue_count`` to ``u_wthru.pa``)
     - 9,188 (246% near x 115, y 201 um)
     - not run
   * - the same with the 80% density limit
     - the same repair
     - 62,254 at placement (352% near x 115, y 202 um)
     - not run
   * - 4,583 cells (the staged patch); ``-area_per_period`` 20, effort high
     - 583 added; -318.7 ps (``read_index`` to ``slot_credit``)
     - 229% near x 115, y 201 um
     - 63,612 violations, does not close (DRT-9910)

Every hot spot lies in the 26 um strip between the partitions' top edge (y 193
um) and the SRAM row (y 219 um), which holds the lookup pipeline, the miss unit,
the park buffer and the command router. The 12 x 12 um box at x 109 to 121 um,
y 196 to 208 um has 62% of its area in cells in release 1.0 and 92% after the
ECO's placement and repair. The repair before routing stops hundreds of
picoseconds short in every trial, where ECO 1 alone stops 17.9 ps short: it
sizes and buffers only the new cells, the new cones come from synthesis at ideal
wires, and its own report gives 1% of the period as worth about 15% of area
there. The density limit moves the new cells out of the strip, and their nets
then cross it.

What was not done
-----------------

No trial gave a layout to route to the end, so no layout of the fixes reached
the final stage, sign-off or the own checks, and release 1.1 has none of the
fixes. The partition needs no change for them (its RTL is untouched; its bench
is the top bench). Not tried: a placement step that moves the start's logic in
the strip to make room (an incremental global placement with the registers and
clock tree held), with the timing repair free to size the start's logic and the
legalizer free to move it; or a logical patch with fewer copied cones, where the
plan can move a routed net's loads to a new net (no net of the top took a new
function in place in any trial).
