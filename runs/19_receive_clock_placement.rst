Run 19: the receive-clock domain placed at its port, and the partition's test-mode repair
==========================================================================================

Build: ``make final-ftl_channel views-ftl_channel`` and then ``make
final-ftl_quad`` (8 threads) at 08fe660, in a build folder of its own whose
partition was seeded from the main build of 5935046 (the layout stages all ran
again). The own checks ran as ``make own-clock-tree-NAME own-rx-window-NAME
own-tx-skew-NAME`` at both levels, and sign-off ran ``--only electrical,slack``
on the partition.

Run 18 left two misses in the partition. The ``rclk`` tree reached its
registers 382 to 387 ps after the port (409 to 414 ps at the top), against
the specification's 380 ps. The test enable of the forwarded-clock gate,
``u_flash_if.u_tx_launch.u_forward_gate.u_icg/SE``, read 340.5 ps of slew at
SS against 320 ps.

Cause of the first: the placer had put the whole ``rclk`` domain (the codeword
FIFO's 1,040 entries, the packer, the root gate and the FIFO's entry gate) at
the north edge beside the core-side pins, while the ``rclk`` port is on the
south edge. The tree's trunk ran 150 um north through five buffers, about 170
ps at the slow corner by the tree's estimate, before the root gate:

::

   rclk (in)                                  17.3
   clkbuf_0_rclk/Y        BUFx24  (25.0, 18.5)   51.9
   clkbuf_1_0_0_rclk/Y    BUFx8   (25.1, 95.2)   90.8
   clkbuf_2_1_0_rclk/Y    BUFx24  (32.7,113.3)  119.1
   clkbuf_3_1__f_rclk/Y   BUFx24  (34.6,170.2)  151.5
   clkbuf_leaf_0_rclk/Y   BUFx12f (35.9,170.2)  166.9
   u_flash_if.u_rx_root_gate.u_icg/GCLK         187.2
   u_flash_if.u_cw_fifo.u_entry_gate.u_icg/GCLK 228.5
   u_flash_if.u_cw_fifo.entries[11][55]/CLK     340.2   (early path; late 398.2)

One merge earlier the FIFO also stood at the north edge, but the tree builder
had taken SLVT buffers for every tree and the trunk had three buffers, which
gave 277 to 289 ps. The threshold that the tree builder takes changes from
build to build, so the fix is in the placement. The second miss had no fix in
the partition's flow at all: the top repairs its test-mode nets after the tree,
and the partition did not.

Fix: ``flow/ftl_channel/rclk_region.tcl`` puts every register and clock gate
behind ``rclk`` (1,125 cells, capture flops left out) in a region of 36 x 20.8
um above the port for global placement, and ``flow/ftl_channel/global_place.tcl``
lifts it after global placement. Kept through the tree as a fence, it held
the tree's buffers out of the box (291 to 303 ps at the tree's estimate, with
the leaf buffers on its edges). The test-mode repair moved
to ``flow/test_mode_nets.tcl``, and both levels source it after the tree. In
the partition it found two of 16 nets over 200 ps, the worst the bypass input
of the receive reset synchronizer at 482 ps, since that synchronizer now
stands at the south edge. None were left over (worst 171.5 ps).

.. list-table::
   :header-rows: 1

   * - figure
     - 5935046 (main build)
     - 08fe660
   * - partition setup, slow (all / ``core_clk``)
     - +67.6 / +80.3 ps
     - +29.4 / +29.4 ps
   * - partition hold, fast
     - +7.6 ps
     - +10.8 ps
   * - partition forwarded-clock outputs, setup
     - +67.6 ps
     - +34.3 ps
   * - partition cells, area
     - 51,901, 10,499 um2
     - 51,001, 10,396 um2
   * - partition hold buffers
     - 1,694
     - 1,170
   * - partition ``rclk`` tree, slow (insertion, skew)
     - 382.0 to 386.9 ps, 4.9 ps
     - 185.0 to 203.2 ps, 18.3 ps
   * - partition ``txclk`` tree, slow
     - 247.6 to 260.0 ps, 12.4 ps
     - 210.5 to 239.3 ps, 28.8 ps
   * - partition ``core_clk`` tree, slow
     - 365.1 to 420.8 ps, 55.7 ps
     - 316.3 to 362.7 ps, 46.3 ps
   * - partition receive window, slow (spread)
     - -45.6 to -44.4 ps (1.3 ps)
     - -57.0 to -49.5 ps (7.5 ps)
   * - partition transmit outputs, slow
     - within 90 ps
     - -31.8 to +2.1 ps of the forwarded edge
   * - sign-off, partition: electrical / slack
     - 11 of 13 (one slew pin) / 36 of 36
     - 13 of 14 (the pending row has nothing left to cover) / 36 of 36
   * - top setup / hold (flow's report)
     - +12.9 / +5.7 ps
     - +5.8 / -0.4 ps
   * - top ``fl<n>_rclk`` tree, slow
     - 408.8 to 414.2 ps
     - 211.6 to 230.6 ps
   * - ``core_clk`` over the hierarchy, slow (insertion, skew)
     - 525.4 to 613.2 ps, 87.8 ps
     - 434.1 to 552.3 ps, 118.1 ps

Sign-off's electrical check on the partition finds no pin over its limits in
either mode (worst slew 240.6 ps at ``_048879_/B1`` at SS). The forwarded
gate's test enable reads 19.4 ps with the flow's extraction. The one failing
item is the row ``ftl_channel:electrical:slew/*`` of ``signoff/pending``, which
now covers nothing and must go. The slack check gives setup +34.7 ps and hold
+10.8 ps. Every own check that ran passed at both levels.

The partition's worst ``core_clk`` setup path (``u_slots.free_ptr[11]`` to
``u_cpl.round_robin[2]``, 16 logic levels) lost about 50 ps. Most of that loss
is skew: the path is launched at 335.9 ps and captured at 288.5 ps. A build
with the region but without the test-mode repair had +85.3 ps there, so the
figure moves with the later repairs and not with the region. The top came out
worse. Its tree builder left the partitions' registers 74.6 ps after the top's
own on average, the alignment step then delayed the top's branch by three
cells, and the top's own tree spread to 109.8 ps. Hold at the fast corner
missed by 0.4 ps at ``u_lookup.u_miss.axi_arvalid``, and the hierarchy's
``core_clk`` skew came to 118.1 ps of its 120 ps limit. Sign-off was not run
on the top, and neither was flat timing. DRC, LVS and the other sign-off
checks were not run on either level.
