Run 10: req_ready from a flop and the port audit
================================================

Build: this build at commits 616db5d (first fix), 85ca9c4 (selects kept) and
daa366e (partition decodes kept), 2 threads, partition through the final stage
and the top through placement. Before: the same flow on main (e49742d) in the
same folder. The top was not routed in this run.

Cause
-----

``req_ready`` was decoded from the edge-0 state of the lookup pipeline and drove
the port with no flop, which cost 34.5 ps of flat setup at ``req_ready`` once a
port buffer was added (run 08). A port audit of the synthesized netlists
(``checks/port_audit.py``, ``make port-audit``) found more ports of the same kind on
main: the request pins 5 to 6 logic levels before the pin register, ``dec_ready`` 4,
the APB inputs 7 to 9 before the access state, and the partition's ``rd_valid``,
``pe_valid``, ``pd_valid``, ``cw_credit`` and ``cpl_credit`` 5 to 7 before the root
clock gate's enable register.

Fix
---

A one-entry skid register at the request pins, with ``req_ready`` a register that is
1 while it is empty; the reservation count takes a request one edge late. The APB
inputs are registered at the pins and decoded a ``pclk`` cycle later. The decoder
output stage forms its next state for both values of ``dec_ready``, which picks one.
The partition's root gate reads its input registers in place of the raw valids, one
edge later with the same values. The first synthesis folded the new selects back
into the pin paths (request pins 3 to 5 levels, ``dec_ready`` 5), so the selects and
the partition's die decodes are kept as nets.

.. list-table::
   :header-rows: 1

   * - figure
     - main (e49742d)
     - this run (daa366e)
   * - port bits failing the audit, top (846)
     - 64
     - 0
   * - port bits failing the audit, partition (366)
     - 5
     - 0
   * - top, placement, ``core_clk`` setup (ideal clocks)
     - +75.6 ps
     - +70.8 ps
   * - top, placement, worst ``core_clk`` endpoints
     - ``u_park.die_parked``, ``u_wthru.axi_wdata``
     - ``u_cmd_router.entry_slot``, ``u_wthru.axi_wdata``
   * - top, placement, TNS of all groups (forwarded clocks not judged)
     - -3,174 ps
     - -2,936 ps
   * - partition, final, ``core_clk`` setup
     - +106.8 ps (main build)
     - +116.8 ps, 0 router violations
   * - bench ``lookups_per_kcycle``
     - 1000
     - 1000

The first fix alone (616db5d, before the selects were kept) placed at
+31.4 ps, with its worst path from ``req_addr[30]`` through four gates into the pin
register, which the kept selects removed.

Not run: the top's clock tree, routing and final stage, so the routed figure of main
(+2.0 ps, worst paths at ``waiter_flight`` and ``axi_araddr`` in the miss unit) has
no counterpart here, and flat timing over the hierarchy was not rerun.
