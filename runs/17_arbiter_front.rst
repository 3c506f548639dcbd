Run 17: partition with the program-work front
=============================================

The review of the arbiter change found that the ``PROG_EVERY`` bound did not hold
for program work whose own die keeps reading (design review, section Review of the
arbiter change). The arbiter now waits for program work from its turn on, keeps the
die of the oldest waiting work (the front) in a register, restarts the count only
when the front is granted, and once the count has run out takes no array read or
suspend from the front's die. The front and the restart come from flops, so the
decision loop gains only the mask of the front on two request terms.

The partition was built through routing on the branch's own build with 3 threads
(``make final-ftl_channel FLOW_THREADS=3`` on a292ec9). Setup at SS with extracted
parasitics, hold at FF:

.. list-table::
   :header-rows: 1

   * - figure
     - fcf0541 (age-order run)
     - a292ec9
   * - setup, all groups
     - +58.5 ps (``txclk_fwd``)
     - +67.6 ps (``txclk_fwd``)
   * - setup, ``core_clk``
     - +77.7 ps (``u_die_ctrl.view[30]``)
     - +80.3 ps (``u_read_queue.g_die[4].head_stored[35]``)
   * - worst die-state loop endpoint
     - +77.7 ps (``u_die_ctrl.view[30]``)
     - +99.8 ps (``u_die_ctrl.view[60]``)
   * - ``u_arbiter.prog_due``, ``reads_waited``, ``work_front``
     - not reported
     - +149.9, +125.1, +191.2 ps
   * - hold, all groups
     - +8.3 ps
     - +7.6 ps
   * - cells, area
     - 53,108, 10,544 um2
     - 51,901, 10,499 um2
   * - router violations
     - 0
     - 0

The worst path into the die-state flops runs from ``u_die_ctrl.ev_valid`` (the
sequencer event register) through the request terms, the class pick and the winner
to ``u_die_ctrl.view[60]``: 17 cells, 729 ps from the clock pin, 99.8 ps of slack.
That is 22 ps more than in the age-order run, but the two builds differ in placement, so we do
not count it as a gain of the change; the loop is no longer the worst ``core_clk``
path. The endpoint figures of the count and the front come from a report of the
final database at SS with the extracted parasitics, outside the flow.

Not run: the whole sign-off of the partition, its equivalence proof and the top with
this partition.
