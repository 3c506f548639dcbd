Run 20: the top's port setup as flat timing sees it, and its VSS drop
===================================================================

Build: ``make views-ftl_quad`` at 8 threads from an empty top folder at
325948e (RTL of 579cc96), on the routed partition of the main build of
5935046, which was copied and not built again. The own checks ran as
``make own-flat-timing own-ir-drop own-clock-tree-ftl_quad
own-rx-window-ftl_quad own-tx-skew-ftl_quad``, and sign-off as ``--only
slack,electrical`` on the top. DRC, LVS, the grid and routing checks and the
rest of sign-off were not run.

Flat setup
----------

The flat check missed setup on the build of 5935046 at two AXI outputs, while
the top alone read +12.9 ps::

    576.4  576.4   clock network delay (propagated)
    ...
    106.1  818.3 ^ _062683_/Y (INVxp67_ASAP7_75t_R)
    493.0 1402.0   clock network delay (propagated)
      9.3 1384.3   clock reconvergence pessimism
          1384.3 ^ u_chan2/u_prog_data.begun_count[1]$_SDFF_PP0_/CLK
          -13.9   slack (VIOLATED)

The top alone timed the same path against ``u_cw_merge.g_buffer[0].buffer[102]``,
501.5 ps of early latency with 30.1 ps of reconvergence credit. Flat, the
register nearest the mean arrival is a partition's, whose clock path leaves
the top's tree where the partitions' branch parts, so only 9.3 ps of credit
is left, and it lies 8.5 ps earlier. Of the 26.8 ps between the two views,
20.8 ps is credit. Repair never saw the path as critical, so the weak
inverter after the launching flop stayed.

The clock-tree step now repairs the core-clock ports for setup from a
partition's ``core_clk`` pin, which gives flat timing's credit, with each
budget moved by that pin's slow-corner distance from the top's reference
register and by 15 ps more (``FLW-0991: port setup from u_chan0/core_clk:
outputs -323.2 ps, inputs +410.0 ps on their budgets``). The hold repair with
the ports' 30 ps and 25 ps margins runs in the same pass, so it keeps that
setup. On the layout of 5935046 the same path, timed from ``u_chan2/core_clk``
with the latency kept, read -5.4 ps in the top alone.

VSS drop
--------

The drop peaked in the rows along the partitions' north edge (14.2 mV at
``clkbuf_leaf_41__015462_``, y = 196 um). The partitions' 2 um halos, which
cut the rows, also kept the grid's straps away, so those rows reached M6 and
M7 only 4 to 6 um further north. On the layout of 5935046, with its grid rebuilt
by each script and the own drop check run on it:

.. list-table::
   :header-rows: 1

   * - grid
     - VSS
     - VDD
   * - as built
     - 2.029%
     - 1.871%
   * - halos off
     - 1.843%
     - 1.757%
   * - M5 every 2.16 um
     - 1.714%
     - 1.543%
   * - halos off, M5 every 2.16 um (kept)
     - 1.614%
     - 1.486%
   * - halos off, M7 every 5.4 um
     - 1.457%
     - 1.413%

The M7 grid was not taken, because it would double the straps on the top's
main vertical routing layer. The first canonical build of the two changes
(8f47536) met every figure but one: sign-off's electrical check found a
test-mode branch at 336 ps of slew against 320 (``load_slew15379/A`` and
``u_lookup.u_bank0.u_gate.u_icg/SE``). The branch had read 154 ps at the
placement estimate and was routed 176 um long. Its repair now aims at 60% of
the slew limit, not 45% (325948e), and the build below is that one.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - main, 5935046
     - 4 threads, 03e940f
     - 8 threads, 325948e
   * - partition setup / hold (copied)
     - +67.6 / +7.6 ps
     - same
     - same
   * - top setup / hold, final stage
     - +12.9 / +5.7 ps
     - +11.5 / +6.9 ps
     - +10.4 / +3.4 ps
   * - flat setup SS, func / shift
     - -13.9 / +77.7 ps
     - +12.0 / +143.9 ps
     - +5.7 / +113.7 ps (``axi_wstrb[5]``)
   * - flat hold FF / SS, both modes
     - +5.7 / +29.4 ps
     - +6.9 / +28.1 ps
     - +3.5 / +26.9 ps (``axi_rdata[40]``)
   * - top VSS / VDD drop (share 2.0%)
     - 2.029% / 1.871%
     - 1.657% / 1.393%
     - 1.671% / 1.396%
   * - both levels VSS / VDD (limit 3%)
     - 2.362% / 2.191%
     - 1.990% / 1.713%
     - 2.004% / 1.716%
   * - top cells, standard-cell area
     - 71,766, 10,674 um2
     - 72,124, 10,760 um2
     - 73,973, 10,841 um2
   * - top hold buffers
     - 1,697
     - 1,914
     - 1,725
   * - router violations
     - 0
     - 0
     - 0
   * - top utilization (own floorplan check)
     - 58.9%
     - not run
     - 59.4%
   * - sign-off, top: electrical / slack
     - 13 of 13 / 42 of 42
     - not run
     - 13 of 13 / 42 of 42 (setup +16.1 ps, hold +6.1 ps)

The 4-thread column and the first 8-thread build (8f47536) gave the same
figures. The other own checks of 325948e: ``core_clk`` over the hierarchy 478.6
to 575.2 ps at SS (skew 96.7 ps), rx spread at most 1.6 ps, tx outputs -33.8
to -32.8 ps of the forwarded edge at SS. The ``rclk`` trees read 408.7 to
414.2 ps at SS against 380 ps, as on main. That is the partition's tree,
which this run did not change.

Open: the flat setup margin fell from the 15 ps that the repair aimed at after
the tree to 5.7 ps at the final stage, and flat hold at FF is 3.5 ps, 2.2 ps
under main's. Neither was traced further.
