Run 14: partition with program work in age order
================================================

The arbiter now grants program work oldest first from a second registered age
matrix over each die's oldest open slot, and counts a die with a suspended program
or erase as waiting work while it reads (specification, section Arbiter). The
requirements' risk is the grant and suspend decision, one core cycle from the
die-state flops back to themselves. The new matrix is registered, so the loop gains
the oldest-first pick of program work (the same 8 x 8 reduction as the read pick)
in place of the round-robin pick, and no stamp comparator.

The partition was built through routing on the branch's own build with 2 threads
(``make final-ftl_channel FLOW_THREADS=2`` on fcf0541; synthesis, placement and the
router as on main). Setup at SS with extracted parasitics, hold at FF:

.. list-table::
   :header-rows: 1

   * - figure
     - main (427da1d, main build)
     - fcf0541
   * - setup, all groups
     - +57.8 ps (``txclk_fwd``)
     - +58.5 ps (``txclk_fwd``)
   * - setup, ``core_clk``
     - +106.8 ps (``u_slots.pending_count[2]``)
     - +77.7 ps (``u_die_ctrl.view[30]``)
   * - worst die-state loop endpoint
     - +163.4 ps (``u_die_ctrl.view[11]``)
     - +77.7 ps (``u_die_ctrl.view[30]``)
   * - hold, all groups
     - +4.0 ps
     - +8.3 ps
   * - cells, area
     - 53,127, 10,380 um2
     - 53,108, 10,544 um2
   * - router violations
     - 0
     - 0

The worst ``core_clk`` path is now the decision loop itself, from
``u_die_ctrl.state[18]`` through the class pick and the winner to
``u_die_ctrl.view[30]``: 17 cells, 757 ps from the clock pin, 77.7 ps of slack.
The loop lost about 86 ps against main at its worst endpoint; it still closes. The
next endpoint of the new logic is ``u_work_age_matrix.front_stamp[25]`` (+86.4 ps),
on the path from a slot's completion through the next-front mux, outside the loop.

Not run: the whole sign-off of the partition, its equivalence proof and the top
with this partition.
