First sign-off trial of the routed partition
============================================

The partition was taken through the clock tree, routing and GDS in a build of its
own, and sign-off's timing and layout groups were run on it (``signoff run
signoff/ftl_channel.toml -D build=... --only timing,layout``). Function, logic and
the decks were not run in this trial.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, SS / TT / FF
     - +61.5 / +59.4 / +57.4 ps
   * - hold slack, func, SS / TT / FF
     - +20.3 / +15.2 / +8.4 ps
   * - ``core_clk`` latency at SS (mean of the registers)
     - 323 ps
   * - placed cells, utilization
     - 49,968, 70.5%
   * - power on the top's workload
     - 7.35 mW
   * - static IR drop
     - 0.14% (limit 1%)
   * - router violations
     - 0

Passed: placement, grid, parasitics, corners, routing, exceptions, constrained,
sdc, power, ir. Failed:

- slack, shift mode only. In test mode the raw reset passes straight to the logic,
  and with the reset ports timed as ordinary shift inputs, 2,737 endpoints missed
  setup by up to 4.4 ns and 120 synchronizers missed recovery::

     fail setup/shift/SS: -4.381 ns, core_rst_n to u_flash_if.u_cw_fifo.entries[9][61]/D

  The tester holds the resets released while the chains shift, so the shift SDC
  now sets them by case analysis. The transmit outputs also missed output hold in
  shift by 43 ps: they are launched on a short leaf (52 ps) against the mean
  ``txclk`` arrival (169 ps); this is open.
- clocks: the 17 capture flops and 20 launch flops sit on short leaves beside the
  pins, up to 176 ps from their clock's mean, against the port-register rule of
  62.5 ps. They are clocked apart on purpose for the pin windows, so the partition's
  configuration lists them under ``[[timing.offset]]``.
- electrical: the scan enable reached three capture flops with a slew of 329 ps
  (limit 320), and ten ``rx_dq`` ports met their capture flops with no buffer.
  Both are open for the next layout run.
