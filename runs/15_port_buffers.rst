Run 15: a buffer at every port of the top
=========================================

Builds: both levels from an empty build folder at 4 threads, on the RTL of
e49742d, then the top again from its placement or clock tree stage for each
change below; f4cb64e was built twice, to the same final DEF. Sign-off ran ``--only electrical,slack -j 4`` on the builds
named in the table, with the build folder and the routed partition's views
given by ``-D build=`` and ``-D views=``. The project's own flat-timing,
receive-window and transmit-skew checks ran on the same builds.

What sign-off found before
--------------------------

The top's whole run at e9e8220 (runs record 09) failed electrical on one item::

    port_buffers fail 428 ports meet logic with no buffer or pad between:
    apb_paddr[0], apb_paddr[10], apb_paddr[11], apb_paddr[1], apb_paddr[2] and 423 more

The top's flow buffered no port. Of the 428, 160 were flash data, control and
reset ports and the forwarded clocks, which run straight to the partitions'
pins with no row between, and the rest were scan, core-clock and APB ports
that met logic directly. Clock inputs, tied outputs and
ports held constant by case analysis are not counted.

The earlier trial lifted the partitions by 2.16 um into the core for a band
of rows. Its results are in runs record 09: 8 router shorts where the band's
top row met the partitions' rails, flat hold -4.7 ps with the top's registers
22.5 ps after the partitions', and a receive-window check that found no
capture flop behind the new buffers. Since then the outline is frozen, so a
lift now takes 2.16 um from the north strip.

Diagnosis and fix
-----------------

- Lifting the partitions inside the frozen core (first build here) left the
  north strip 2.16 um shorter, about 9% fewer rows below the SRAM row. Global
  routing overflowed (7,820 tracks over the adjusted capacity on 6,736 gcell
  edges, up to 132% near (158.5, 221.2) um, the mouth of an SRAM pair's
  channel), and the stage stopped. The band now lies in the south core margin:
  the core's south edge moves from 4.32 to 2.16 um, the die and the partitions
  stay, and so does the north strip. The M6 and M8 offsets carry the 2.16 um,
  so the straps keep their place on the die.
- The row right under each partition is cut (``partition_halo.tcl``), which
  takes away the rail that shorted. The macro placer's soft blockages of the
  2 um placement halo, which it added in this floorplan, covered the band and
  left no site for a flash buffer; those around the partitions are removed.
- Every port that switches gets a kept buffer on the nearest free site, the
  flash ports in the band straight above the pin. The flash clocks get the
  same ``BUFx2`` as their data, so each receive bit and ``rclk`` pass the same
  cell.
- The alignment after the tree (``clock_align.tcl``) delays either side. With
  the top late it puts one ``BUFx4`` at a time in front of a partition's clock
  pin, earliest partition first. Estimated gap -21.6 ps, 4 cells, estimate
  -0.1 ps; measured flat on the routed build -2.0 ps (top 539.2 ps, partitions
  536.2 to 538.2 ps).
- The receive-window check walks through the top's buffers to the net that
  enters the partition. Its kept bad top now passes each ``rx_dv`` through a
  port buffer; with the old walk it fails with 16 of 17 flops found, which
  ``checks-bad`` does not accept, and with the new one it fails on the spread
  as before.
- On f4cb64e, flat timing failed setup at ``req_ready`` by 6.7 ps where the top
  alone read +32.7 ps, and flat hold at the fast corner was 0.0 ps at
  ``axi_bid[2]``. Flat, the reference register of the port budgets lies in a
  partition, so the reconvergence credit that the top alone takes on the
  shared clock path down to its root gate (about 10% of 270 ps at SS and of
  160 ps at FF) is missing. ``req_ready`` is gated by ``u_regs.ports_enable``,
  which global placement keeps by the APB logic at the west edge, 180 um
  from the pin, behind two ``INVx2`` driving 18 fF each.
- Two trials on top of f4cb64e were built and taken back. Trial A repaired
  the core outputs against 30 ps more setup and the inputs against 15 ps
  more hold after the tree; the setup repair ran over the whole design
  (1,622 buffers removed, 37,259 cells resized) and the output hold repair
  after it put 88 ps hold buffers on AXI write-data outputs, which missed
  flat setup by up to 36.1 ps. Trial B kept only the input hold margin and
  moved the enable register to the middle of its loads after global
  placement; it moved 1.5 um, since those loads are two gates beside it, and
  the tree came out about 80 ps later at the top's registers, which took
  ``core_clk`` over its 650 ps limit. The branch stays at f4cb64e, rebuilt
  from its placement to the same final DEF.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - main build, e9e8220
     - f4cb64e
     - trial A
     - trial B
   * - top alone, setup (SS) / hold (FF)
     - +2.0 / +7.7 ps
     - +9.5 / +4.7 ps
     - +1.9 / +4.7 ps
     - +3.7 / +3.7 ps
   * - global route
     - -17.8 ps, 2,365 tracks over, no overflow
     - -38.2 ps, 3,817 tracks over, no overflow
     - -19.0 ps, 4,679 tracks over, no overflow
     - -44.7 ps, 4,655 tracks over, no overflow
   * - router violations
     - 0
     - 0
     - 0
     - 0
   * - flat, setup SS / hold SS / hold FF (func)
     - +1.5 / +3.1 / +4.0 ps
     - -6.7 (``req_ready``) / +13.2 / 0.0 ps
     - -36.1 (``axi_wdata[9]``, 7 endpoints) / +14.3 / +3.8 ps
     - -8.1 / +9.6 / +2.3 ps
   * - flat, shift setup (SS)
     - +96.0 ps
     - +102.7 ps
     - +114.7 ps
     - +126.2 ps
   * - top's registers against the partitions' (flat, SS)
     - 14.9 ps later
     - 2.0 ps later
     - not measured
     - not measured
   * - rx spread, SS / FF (limit 80 ps)
     - 17.8 ps
     - 17.0 to 17.5 / 6.7 to 6.9 ps, mean -28.6 ps (SS)
     - as f4cb64e
     - as f4cb64e
   * - tx against the forwarded edge, SS / FF (limit +-100 ps)
     - -28.0 to -21.0 ps
     - -33.5 to -30.3 / -19.5 to -16.5 ps
     - as f4cb64e
     - as f4cb64e
   * - cells, standard-cell area
     - 73,751, 11,005 um2
     - 73,761, 10,746 um2
     - 73,402, 10,767 um2
     - 74,440, 10,838 um2
   * - hold buffers in the final netlist
     - 6,606
     - 4,054
     - 4,086
     - not counted
   * - port buffers
     - none
     - 960 (168 flash, 757 others, 35 scan)
     - 960
     - 960
   * - sign-off electrical
     - 428 ports without a buffer
     - port buffers: 0 ports; 13 of 14 items, failing only on the pending
       row of the port buffers, which matched nothing and is removed
     - not run
     - not run
   * - sign-off slack
     - shift hold at the flash receive inputs, -74.5 ps
     - 42 of 42, setup +18.1 ps, hold +1.2 ps (FF)
     - not run
     - not run

Sign-off's lines on f4cb64e (``so-es``)::

    FAIL  electrical   13 of 14 items passed, 575 s
            fail pending/port_buffers: nothing fails under the pending row
            ftl_quad:electrical:port_buffers: remove the row
    PASS  slack        42 of 42 items passed, 576 s
            note: nothing fails under the pending row ftl_quad:slack:hold/shift/*
            in signoff 1.6d: remove the row if its fault is mended
    figures: period_ns=0.909 setup_slack_ns=0.018101 hold_slack_ns=0.001203

Its ``port_buffers`` item reads "0 ports meet logic with no buffer or pad
between". Sign-off's slack check times the top on the partition's Liberty
views, not flat; the own flat check is the one that sees the partitions'
registers. On the same build the own clock check reads ``core_clk`` over the
hierarchy at 497.6 to 566.7 ps (skew 69.2 ps) at SS and 299.5 to 351.3 ps
(51.8 ps) at FF, utilization is 59.1%, and ``check-routed``,
``check-floorplan`` and ``checks-bad`` pass.

Decision
--------

f4cb64e stays: it mends the port-buffer item and meets every own check but
flat timing. Open: flat setup at ``req_ready`` (-6.7 ps) and flat hold at FF
with no margin (0.0 ps, against +4.0 ps before), both port paths that the top
alone credits with reconvergence pessimism that flat timing does not see.

What was not run
----------------

No whole sign-off ran; only electrical and slack ran, on f4cb64e. DRC, LVS,
the power grid, IR drop, placement and the clock checks of sign-off were not
run on these builds, nor the own IR-drop, SLVT, scan-shift and reset checks.

The worst top-alone path is ``axi_araddr[39]`` in the miss unit
(+9.5 ps on f4cb64e), a ripple of 17 ``FAx1`` cells from ``map_base_copy``
that takes about 600 of its 810 ps, so its cause lies in the adder's mapping
more than in placement; no placement change for the miss unit was built.
``waiter_flight``, the other path named before, is no longer among the worst.
