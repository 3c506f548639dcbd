Run 21: both fixes together, and the port budgets read again after routing
==========================================================================

Build: the main build at 8 threads. The partition of runs record 19 (its DEF
rebuilt at bfa49fc and equal to that record's byte for byte), and the top built
twice on it: at bfa49fc (the top fixes of runs record 20 merged), then at
b46c154 (this record's change). Checks: ``make own-checks``, and sign-off's
``--only slack,electrical`` at both levels, each from a clean checkout of the
commit with the main build linked.

What the merge showed
---------------------

On the new partition the top built at bfa49fc met its own targets at the tree
and then lost them in routing:

.. list-table::
   :header-rows: 1

   * - top, bfa49fc
     - after the tree
     - final stage
   * - top registers' ``core_clk`` insertion, FF
     - 276.3 to 322.5 ps (skew 46.2 ps)
     - 284.4 to 376.3 ps (skew 91.9 ps)
   * - setup / hold, the top alone
     - +4.0 / +8.0 ps
     - -9.9 / -16.8 ps

The latest register, ``u_lookup.u_park.lpn[269]``, sits behind the park
buffer's clock gate, whose branch spans about 220 um of the north strip. Its
net ``clknet_0__015486_`` was routed 458 um long against a 220 um span, and the
branch's second buffer went from 31.8 ps (tree estimate) to 72.1 ps (extracted).
Sign-off then read the constraints on the routed layout and took
``u_cmd_router.queue[286]/CLK`` as the register nearest the mean clock arrival,
where the flow's reading after the tree had taken ``u_lookup.u_park.tag[0]``:

::

    fail hold/func/SS: -0.015436 ns (at least 0), axi_rdata[66] to
      u_lookup.u_miss.response_data[66]$_SDFF_PP0_/D; 6 of 30430 endpoints miss

Flat timing missed the same inputs by 30.7 ps (hold, SS) and 9.6 ps (FF), and
the AXI write outputs by 16.8 ps (setup, ``axi_wstrb[14]``).

Change
------

``flow/ftl_quad/route_post.tcl``, the top's hook after detailed routing,
extracts the routed layout, reads the constraints again on it, gives the
core-clock ports the post-tree margins (30 ps more hold at the outputs, 25 ps
at the inputs) and 25 ps more setup at the outputs, runs the routed repair
against that, and reads the constraints once more. The new reference is
``u_lookup.u_bank1.lookup_half[2]/CLK``. The routed repair read setup -6.2 ps
and hold -43.4 ps against these margins, and ended at +4.0 / +4.3 ps after two
rounds.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - bfa49fc
     - b46c154
   * - partition: sign-off slack / electrical
     - 36 of 36 (setup +34.7 ps, hold +10.8 ps) / 13 of 14, the one failure being the stale pending row for slew
     - same layout
   * - top alone, final stage, setup / hold
     - -9.9 / -16.8 ps
     - +4.1 / +2.9 ps
   * - top: sign-off slack / electrical
     - 36 of 42 (hold -15.4 ps SS, -4.8 ps FF) / 13 of 13
     - 42 of 42 (setup +4.1 ps, hold +4.1 ps) / 13 of 13
   * - flat, func: setup SS / hold SS / hold FF
     - -16.8 / -30.7 / -9.6 ps
     - +2.7 / +20.8 / +4.4 ps
   * - flat, shift: setup SS / hold FF
     - +148.9 / -9.6 ps
     - +148.9 / +4.4 ps
   * - ``core_clk`` over the hierarchy, SS
     - 471.4 to 588.2 ps, skew 116.8 ps (limit 120)
     - the same
   * - ``rclk``: partition / top, SS
     - 185.0 to 203.2 ps / 211.6 to 230.5 ps
     - the same
   * - IR drop, top VSS / VDD (share 2.0%); both levels (limit 3%)
     - 1.557% / 1.486%; 1.870% / 1.823%
     - the same grid
   * - top cells, standard-cell area, hold buffers
     - not counted
     - 75,504, 10,999 um2, 2,281
   * - utilization (own floorplan check), partition / top
     - 67.4% / 59.9%
     - the same
   * - SLVT share, partition / top / whole
     - 3.2% / 14.2% / 6.2%
     - the same

The other own checks pass on b46c154 (receive window, transmit skew, clock
trees, floorplan, SLVT, drop, scan shift, reset from X). The idle-power check
first failed: its activity dump was of the earlier layouts, since the stamp of
the dump left the netlists out (fixed in ``tools/sim_checks.mk``).

Open: the flat setup margin is 2.7 ps, the hierarchy's ``core_clk`` skew 116.8
of 120 ps, and the growth of the top's gated branches in routing is answered
by repair after routing, not at its cause (the tree is balanced on estimates
that the park buffer's long branch does not keep).
