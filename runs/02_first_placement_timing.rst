First placement timing
======================

Both levels were placed with the first complete RTL and timed at the slow corner
with placement parasitics and ideal clocks (``make timing-NAME``).

.. list-table::
   :header-rows: 1

   * - level
     - ``core_clk``
     - ``txclk``
     - ``rclk``
     - TNS
   * - ``ftl_channel``
     - -508 ps
     - +155 ps
     - -43 ps
     - -160 ns
   * - ``ftl_quad``
     - -1590 ps
     - (partition views)
     - (partition views)
     - -5,414 ns

Partition. The worst path ran from the die-state flops through the grant decision
into the operation payload multiplexer (``u_arbiter.op_addr``)::

   u_die_ctrl.state[9]/QN ... _51923_/Y (AND2x6, fanout 30) load_slew1651 (fanout 64)
   ... u_arbiter.op_addr[8]/D                          -507.8 ps

The same decision fed the read-queue pop, slot updates, the grant-order FIFO and
the credit outputs in the same cycle. The receive capture flops sat far from their
pins behind a synchronous-reset AND gate (-43 ps).

Top. The worst paths carried chains of 7 to 15 wire buffers: the logic was spread
over the whole 389 x 76 um north strip, and the synchronized core reset fanned out
across the die into deep select logic::

   u_clkrst.u_core_reset.stage2/QN ... wire16964 ... wire16958 ... u_lookup.stage0[56]/D   -1590 ps
   u_lookup.stage2[67]/QN ... load_slew16159 ... u_lookup.u_park.tag[25]/D             -1522 ps

The forwarded-clock outputs (``txclk_fwd`` group) read -161 ps in the partition,
but with ideal clocks the forwarded clock's own latency is missing, so they are
judged only after the clock tree.

Fixes that followed: the partition's grant register and the consumers moved one
cycle after the decision, the capture and launch flops placed under their pins,
timing-driven global placement at both levels, and, at the top, placement of each
unit by its data flow and local copies of the reset (see the next records).
