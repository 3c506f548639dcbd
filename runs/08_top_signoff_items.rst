Run 08: the routed top against sign-off's timing groups
=======================================================

Builds: side builds of both levels from empty folders, 6 threads: at 39e5e71
(the top of runs record 06 and of the flow at the end of this record), at
285c474 (port buffers), and at 8528234 (port buffers and ``test_mode`` free in
the flow). Sign-off ran ``--only`` on each; the project's own flat-timing and
clock-tree checks ran on each.

What sign-off found at 39e5e71
------------------------------

- placement, macros and crossings passed (crossings 6 of 6 once the top's
  crossings were listed, and once the reset synchronizers' bypass was a kept
  AO22 cell, record 07).
- electrical failed: 434 ports meet logic with no buffer between; 6 pins of
  the test-mode nets at up to 383.5 ps of slew against 320 ps.
- slack failed in shift mode only: 68 flash receive inputs 74.5 ps short of
  hold at SS (54.5 ps at TT, 43.2 ps at FF), ``fl2_rx_dq[2]`` to
  ``u_chan2/rx_dq[2]`` the worst.

Trials
------

.. list-table::
   :header-rows: 1

   * - build
     - change
     - top alone, setup / hold
     - sign-off electrical
     - own flat timing (func)
   * - 39e5e71
     - none
     - +12.4 / +4.1 ps
     - 434 ports, 6 slew pins
     - setup +12.4 ps, hold +4.0 ps; all own checks pass
   * - 285c474
     - a kept ``BUFx2`` on each core-side, APB and test port, and a repair of
       the test-mode net after the tree with its case analysis lifted (in the
       working tree only, taken out in 8528234)
     - +17.1 / +5.4 ps
     - 164 ports (flash and scan to the partitions), 15 slew pins (428 ps)
     - setup -34.5 ps at ``req_ready``
   * - 8528234
     - as above, and ``test_mode`` free in the flow
     - +0.5 / +2.3 ps
     - not run
     - setup -180.5 ps (reset bypass), hold -40.5 ps, ``core_clk`` skew over the
       hierarchy 125 ps

A hold exception on the flash receive inputs in shift mode made slack pass (42
of 42) but was refused by the constrained check (a port timed for setup with
its hold cut), and was taken out.

Diagnosis
---------

- The flash ports run straight to the partitions' pins, under which no row
  lies; a top-level buffer for them cannot stand near its pin.
- On the core outputs the port buffer adds about 60 ps, and that build's tree
  came out about 50 ps later at the top's registers than the reference
  register's, which together cost 34.5 ps of flat setup at ``req_ready``.
- With ``test_mode`` free the flow times the raw resets through the bypass
  cells to every register, under the 900 ps bound of the reset ports, and its
  repairs strung inverters along the reset wires.
- The shift-mode budget of the receive inputs counts from the partitions' clock
  pins, while their capture flops sit on a leaf 190 ps before the rest of
  ``rclk``.

Decision
--------

The top stays at the flow of 39e5e71; the three items stand open in
``signoff/pending``, with the fixes that remain to try in the flow document,
section Sign-off items at the top.
