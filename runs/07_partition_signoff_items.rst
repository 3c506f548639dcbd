Run 07: the routed partition against sign-off's timing groups, and its idle power
=================================================================================

Builds: the main build at commit 0e62ad1 (the partition as routed before this
record), side builds of the partition at commits 5586cc6, 1308801 and b9ba8bd,
and one at 593206b for idle power. Each ran ``make views-ftl_channel`` from an
empty build folder; sign-off ran ``--only slack,electrical,clocks`` on each.

What failed
-----------

On the partition routed at 0e62ad1 (setup +55.3 ps, hold +7.3 ps by the flow's
own report), sign-off's slack and clocks passed, including the shift-mode
transmit hold that had failed in record 04. Electrical failed:

- ``slew/func/SS`` and ``slew/shift/SS``: 79 pins over 320 ps, worst
  ``rebuffer1363/A`` at 385.8 ps, all on the scan-enable tree (flop and clock
  gate ``SE`` pins, and the repair buffers between them).
- ``port_buffers``: ``rx_dq[0]``, ``rx_dq[13]``, ``rx_dq[2]``, ``rx_dq[4]`` and
  ``rx_dq[7]`` reached their capture flops with no buffer between.

The own layout checks read the routed partition's utilization at 73.6 to 74.7%
against the specification's 68%, and the idle-power check read the partition's
idle standard-cell power at 27.8 to 29.4% of full load against 15%.

Diagnosis
---------

- Both modes hold ``scan_en`` constant by case analysis. A constant net has no
  slew in static timing, so no repair of the flow had ever seen the scan-enable
  tree; it was built by setup repair alone, with an ``INVx1`` driving 24 fF
  over 60 um. A slew margin on repair (the first try) changed nothing for the
  same reason.
- The port buffers that the flow put on the receive inputs were taken out by
  setup repair after the clock tree, since the capture flops are clocked about
  190 ps early on purpose; the flow had put none on others.
- Chain 3 ended on ``capture_dq[3]``, one of those early flops.
- After placement the clock trees, the scan-enable tree and hold repair add
  about 7% to the cell area (69.8% placed, 74.7% routed at one core).
- 1,403 flops hang on the partition's ungated core branch, 1,236 of them
  entries of the program-data and operation FIFOs, whose write sides are on
  ``core_clk``.

Fixes
-----

- The flow reads the functional constraints with ``scan_en`` free
  (``FTL_SCAN_FREE``); sign-off and the views keep the case analysis.
- Each receive input gets a buffer of its own, kept from repair; a chain's last
  flop that also feeds logic reaches ``scan_out`` through a buffer.
- No chain ends on a flash capture or launch flop.
- The partition's core is 7% taller, its width and pins kept.
- The entries of each dual-clock FIFO sit behind a clock gate opened by a write
  or the write side's reset (RTL).

Figures after
-------------

.. list-table::
   :header-rows: 1

   * - build
     - setup (SS)
     - hold (FF)
     - sign-off slack, electrical, clocks
     - cells, utilization
   * - 1308801 and 0aafd22, side build
     - +58.1 ps
     - +6.0 ps
     - all three pass (36, 13 and 22 items)
     - 50,495 cells, 72.5%
   * - b9ba8bd, side build, taller core
     - +20.0 ps
     - +4.0 ps
     - not run
     - 49,977 cells, 67.3%
   * - 593206b, side build, FIFO entry gates
     - see the main build
     - see the main build
     - not run
     - idle share 11.7% a partition (0.85 mW idle, 7.2 mW at full load,
       typical corner, ``make idle-power-partitions``)
