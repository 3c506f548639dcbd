Run 18: both levels with every change of the day
================================================

Build: ``make final-ftl_quad`` (8 threads) on the main build at 5935046, which
holds the scan-chain order (run 13), the port buffers and two-way clock
alignment (run 15), the request port (run 10), the arbiter with its review
fixes (runs 14 and 17), and the top's input hold margin. One merge earlier
(ceaee4a, arbiter of b8dff29) the same flow was built once and gave the second
column. Sign-off ran ``--only electrical,slack`` at both levels; the own checks
ran whole (``make own-checks``).

.. list-table::
   :header-rows: 1

   * - figure
     - ceaee4a (before the input margin)
     - ceaee4a with the input margin
     - 5935046
   * - partition setup / hold
     - +58.7 / +7.5 ps
     - same partition
     - +67.6 / +7.6 ps
   * - top setup / hold
     - +6.7 / +1.9 ps
     - +7.8 / +4.4 ps
     - +12.9 / +5.7 ps
   * - flat setup / hold FF / hold SS
     - -13.0 / +1.4 / -22.0 ps
     - +7.8 / +6.8 / +21.3 ps
     - -13.9 / +5.7 / +29.4 ps
   * - sign-off, top: electrical / slack
     - 13 of 13 / 36 of 42 (``dec_ready`` hold -7.4 ps SS)
     - 13 of 13 / 42 of 42
     - 13 of 13 / 42 of 42
   * - sign-off, partition: electrical / slack
     - not run
     - not run
     - 11 of 13 (one slew pin) / 36 of 36
   * - partition ``rclk`` insertion (SS)
     - within 380 ps
     - not run
     - 382.0 to 386.9 ps
   * - top VSS drop
     - within its share
     - not run
     - 2.029% against 2.0%
   * - hold buffers, partition / top
     - not counted
     - not counted
     - 1,694 / 1,697

The input margin is a repair against 25 ps more hold on the core-clock inputs
after the tree, because timed flat the reference register sits inside a
partition and shares no clock path with the top's capture flops. It cleared
the hold misses at ``dec_ready``. The misses of 5935046 (partition ``rclk`` tree
13 levels deep, the forwarded gate's enable slew, flat setup at
``axi_wdata[17]`` from a weak inverter after the launching flop, the top's VSS
drop) came with the partition's new placement and were not traced further; each
stands in ``signoff/pending``. DRC, LVS and the other sign-off checks were not
run on this build.
