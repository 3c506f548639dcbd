Runs
====

One row per run that reached a stage worth recording, newest last. Slack is the
worst setup slack of ``core_clk`` at the slow corner unless noted; placement runs
use ideal clocks and placement parasitics, routed runs the extracted ones. "judged"
leaves out what a stage cannot judge (the forwarded-clock outputs with ideal
clocks). Records of the runs that decided something are beside this file.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage
     - WNS
     - TNS
     - hold (FF)
     - overflow
     - DRC
     - area, utilization
     - record
   * - first synthesis
     - both
     - synthesis
     - not judged
     -
     -
     -
     -
     - 42,812 and 56,589 cells
     - 01
   * - first placement
     - ``ftl_channel``
     - placement
     - -508 ps
     - -160 ns
     - not run
     - not run
     - not run
     - 9,774 um2, 68.0%
     - 02
   * - first placement
     - ``ftl_quad``
     - placement
     - -1590 ps
     - -5,414 ns
     - not run
     - not run
     - not run
     - 10,966 um2 + 8,618 um2 SRAM, 63.6%
     - 02
   * - partition closure, run 11
     - ``ftl_channel``
     - placement
     - +85 ps
     - -0.36 ns (all groups)
     - not run
     - not run
     - not run
     - 68.3%
     - 05
   * - top closure, run 9
     - ``ftl_quad``
     - placement
     - -29 ps (top logic), -177 ps (all)
     - -3.7 ns (run 7b)
     - not run
     - not run
     - not run
     - 62.0%
     - 05
   * - routed partition, trial
     - ``ftl_channel``
     - detailed route, GDS
     - +61.5 ps (func); shift failed
     - func 0
     - +8.4 ps (func)
     - 0
     - 0 router violations
     - 10,174 um2, 70.5%
     - 04
   * - top, crosstalk cures off, SRAMs on the M4 grid
     - ``ftl_quad``
     - detailed route, stopped
     - +20.1 ps (global route)
     - 0
     - +0.1 ps (global route, both corners)
     - none (1,870 tracks over adjusted capacity, free tracks left)
     - about 840 router violations, stalled
     - 67,121 cells at the tree
     - 06
   * - top, partitions on the M5 grid, estimates by the extraction rules
     - ``ftl_quad``
     - final, GDS
     - +25.1 ps (``core_clk`` +35.3 ps)
     - 0
     - +11.1 ps
     - none (1,543 tracks over adjusted capacity, free tracks left)
     - 0 router violations
     - 10,576 um2, 58.6%
     - 06
   * - top, flat timing and drop closed, from committed scripts (7b097dc)
     - ``ftl_quad``
     - final, GDS
     - +12.4 ps (flat +12.4 ps)
     - 0
     - +4.1 ps (flat +4.0 ps)
     - none (2,792 tracks over adjusted capacity, free tracks left)
     - 0 router violations
     - 10,742 um2, 58.5% at placement
     - 06
   * - partition, scan-enable tree and port buffers (side build, 1308801)
     - ``ftl_channel``
     - final, GDS
     - +58.1 ps
     - 0
     - +6.0 ps
     - none
     - 0 router violations; sign-off slack, electrical, clocks pass
     - 10,488 um2, 72.5%
     - 07
   * - partition, 7% taller core, FIFO entry gates, AO22 reset bypass (427da1d)
     - ``ftl_channel``
     - final, GDS
     - +57.8 ps
     - 0
     - +4.0 ps
     - none
     - 0 router violations
     - 10,380 um2, 66.9% (own check 67.3%)
     - 07
   * - top with port buffers and a test-mode repair after the tree (side build, 285c474 and an uncommitted hook)
     - ``ftl_quad``
     - final, GDS
     - +17.1 ps; flat -34.5 ps
     - -123.6 ps (flat)
     - +5.4 ps
     - none
     - 0 router violations
     - 10,750 um2
     - 08
   * - top with port buffers and test_mode free (side build, 8528234)
     - ``ftl_quad``
     - final, GDS
     - +0.5 ps; flat -180.5 ps
     - -673.2 ps (flat)
     - +2.3 ps; flat -40.5 ps
     - none
     - 0 router violations
     - 10,736 um2
     - 08
   * - top with the test-mode nets repaired after the tree (main build, e9e8220)
     - ``ftl_quad``
     - final, GDS
     - +2.0 ps; flat +1.5 ps
     - 0
     - +7.7 ps; flat +4.0 ps
     - none
     - 0 router violations
     - 11,005 um2, 60.8%
     - 09
   * - hand-off build, frozen outlines (a289093, flow of e49742d, 3 threads, from empty)
     - ``ftl_channel``
     - final, GDS, views
     - +63.9 ps
     - 0
     - +8.0 ps
     - none
     - 0 router violations
     - 10,306 um2, 66.9%
     - 11
   * - hand-off build, frozen outlines (a289093, flow of e49742d, 3 threads, from empty)
     - ``ftl_quad``
     - final, GDS, views
     - +29.2 ps; flat -5.1 ps
     - 0; flat -5.1 ps
     - +5.4 ps; flat -3.5 ps
     - none
     - 0 router violations
     - 10,908 um2, 61.1%
     - 11
   * - req_ready from a flop, ports through at most 2 levels (this build, daa366e)
     - ``ftl_quad``
     - placement
     - +70.8 ps
     - -2.9 ns (all groups)
     - not run
     - not run
     - not run
     - not measured
     - 10
   * - partition with the program-work age matrix and the resume count (fcf0541)
     - ``ftl_channel``
     - final, GDS
     - +58.5 ps (``core_clk`` +77.7 ps)
     - 0
     - +8.3 ps
     - none
     - 0 router violations
     - 10,544 um2, 67.9%
     - 14
   * - top with a buffer at every port and two-way clock alignment (f4cb64e)
     - ``ftl_quad``
     - final, GDS
     - +9.5 ps; flat -6.7 ps
     - 0; flat -6.7 ps
     - +4.7 ps; flat 0.0 ps
     - none
     - 0 router violations
     - 10,746 um2, 59.1%
     - 15
   * - partition with the program-work front (a292ec9)
     - ``ftl_channel``
     - final, GDS
     - +67.6 ps (``core_clk`` +80.3 ps)
     - 0
     - +7.6 ps
     - none
     - 0 router violations
     - 10,499 um2, 67.7%
     - 17
   * - both levels with every change of the day (5935046)
     - both
     - final, GDS
     - +67.6 ps / +12.9 ps; flat -13.9 ps
     - 0 / 0; flat -17.6 ps
     - +7.6 ps / +5.7 ps; flat +5.7 ps
     - none
     - 0 router violations
     - 10,569 um2, 68.1% / 10,869 um2, 58.9%
     - 18
   * - receive-clock domain at its port, partition's test-mode repair (08fe660)
     - both
     - final, GDS
     - +29.4 ps / +5.8 ps; flat not run
     - 0 / 0
     - +10.8 ps / -0.4 ps
     - none
     - 0 router violations
     - 10,396 um2, 67.0% / 10,804 um2
     - 19
   * - top, port setup from a partition's clock pin, grid to the partitions' edge (325948e)
     - top
     - final, GDS
     - +10.4 ps; flat +5.7 ps
     - 0; flat 0
     - +3.4 ps; flat +3.5 ps
     - none
     - 0 router violations
     - 11,037 um2, 59.4%
     - 20
   * - both levels merged, port budgets read again after routing (b46c154)
     - both
     - final, GDS
     - +34.7 ps / +4.1 ps; flat +2.7 ps
     - 0 / 0; flat 0
     - +10.8 ps / +2.9 ps; flat +4.4 ps
     - none
     - 0 router violations
     - 10,396 um2, 67.4% / 10,999 um2, 59.9%
     - 21
   * - the top's clock leaf drivers sized on the routed slew, 35 ps of routed output margin
     - top
     - final, GDS
     - +4.1 ps; flat +8.7 ps
     - 0; flat 0
     - +2.9 ps; flat +4.3 ps
     - none
     - 0 router violations
     - 11,195 um2 (own floorplan check), 59.9%
     - 22
   * - functional ECO 1 on the routed 1.0 partition (``make eco1-ftl_channel``, f7397a3)
     - ``ftl_channel``
     - ECO: place, repair, route, fill, final, GDS, views
     - +25.6 ps
     - 0
     - +10.8 ps
     - none (over adjusted capacity only, free tracks left)
     - 0 router violations
     - 10,486 um2; 1,706 cells added, 1,232 removed
     - 23
   * - functional ECO 1 on the routed 1.0 top, on the partition ECO (``make eco1-ftl_quad``, cf37fe6)
     - ``ftl_quad``
     - ECO: place, repair, route, fill, final, GDS
     - -0.4 ps (``u_lookup.stage0[61]``)
     - -0.4 ps
     - +2.9 ps
     - none (over adjusted capacity only, free tracks left)
     - 0 router violations
     - 11,042 um2; 3,562 cells added, 2,992 removed
     - 23
   * - functional ECO 1 on the routed 1.0 top, clock cells held and a last setup round (``make eco1-ftl_quad``, 8178a71)
     - ``ftl_quad``
     - ECO: place, repair, route, fill, final, GDS
     - +3.3 ps; flat +3.3 ps
     - 0; flat 0
     - +2.9 ps; flat +5.1 ps
     - not read
     - 0 router violations
     - 3,562 cells added, 2,992 removed, 20 moved
     - 23
   * - functional fixes on the ECO 1 RTL (staged), the top's ECO, staged RTL patch, repair at ``-area_per_period`` 20 (main build, last trial of runs record 24)
     - ``ftl_quad``
     - ECO: place, repair, route
     - -318.7 ps before routing (``u_cmd_router.slot_credit``)
     - not read
     - not read
     - 229% near x 115, y 201 um
     - 63,612 router violations, does not close
     - 4,583 cells added, 3,894 removed by the plan, 583 by the repair
     - 24
   * - functional fixes, the top's ECO with the lookup strip's logic placed again (``make eco1-ftl_quad`` at f4bd04c)
     - ``ftl_quad``
     - ECO: place, repair, route, fill, final, GDS
     - +4.0 ps (final stage); +4.1 ps at sign-off
     - 0
     - +3.0 ps (final stage); +2.5 ps at sign-off
     - not read
     - 0 router violations
     - 6,373 cells added, 3,915 removed, 64 resized, 35,988 moved
     - 24
   * - functional fixes, the top's ECO with leaf buffers of their own for the far epoch flops (``make eco1-ftl_quad`` from 632e273, b8607dc)
     - ``ftl_quad``
     - ECO: place, clock leaves, repair, route, fill, final, GDS
     - +3.7 ps (final stage); +4.1 ps at sign-off
     - 0
     - +3.0 ps (final stage); +1.3 ps at sign-off
     - not read
     - 0 router violations
     - 6,417 cells added, 3,915 removed, 17 resized, 35,821 moved
     - 25
   * - both levels of 1.0 and of ECO 1 from an empty build folder (``make signoff`` in a clean checkout of b30d528)
     - both
     - every stage to GDS, and the views
     - +3.7 ps at the top's final stage, as record 25
     - 0
     - +3.0 ps (final stage)
     - not read
     - 0 router violations
     - the ECO figures of record 25, digit for digit
     - 26
