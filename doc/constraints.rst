Constraints
===========

Each level has one SDC for each mode, in ``constraints/``: ``NAME_func.sdc`` for
functional mode and ``NAME_shift.sdc`` for scan shift at 100 MHz on every domain.
Times are in ps and loads in fF, as the kit's views are. Port budgets count from the
mean clock arrival at the registers, through the helper that sign-off provides
(``at_mean_arrival``), except at the flash pins, which are timed against the clock
at the pin.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - func
     - shift
     - setup / hold uncertainty
   * - ``core_clk``
     - 909 ps
     - 10 ns
     - 27 / 8 ps
   * - ``fl<n>_txclk``, ``fl<n>_rclk`` (partition ``txclk``, ``rclk``)
     - 1250 ps
     - 10 ns
     - 38 / 8 ps
   * - ``fl<n>_txclk_fwd`` (partition ``txclk_fwd``), generated on the output port
     - 1250 ps
     - 10 ns
     - 38 / 8 ps
   * - ``pclk`` (top only)
     - 10 ns
     - 10 ns
     - 38 / 8 ps

On-chip variation is a 5% derate, early and late, on cells and nets. The SRAM views
are typical only, so their cells carry 10%.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - ports
     - outside the block
     - reference
   * - ``req_*``
     - 410 ps
     - ``core_clk``, mean arrival
   * - ``cmd_*``, ``pd_*``
     - 365 ps
     - ``core_clk``, mean arrival
   * - ``dec_*``
     - 455 ps
     - ``core_clk``, mean arrival
   * - ``axi_*``
     - 500 ps
     - ``core_clk``, mean arrival
   * - ``apb_*``
     - 4 ns
     - ``pclk``, mean arrival
   * - ``fl<n>_rx_*``
     - data changes 200 to 1050 ps after the edge
     - ``fl<n>_rclk`` at the pin
   * - ``fl<n>_tx_*``
     - within 100 ps of the forwarded edge
     - ``fl<n>_txclk_fwd`` at the pin
   * - partition core-side pins
     - 364 ps (40% of the period)
     - ``core_clk``, mean arrival
   * - partition ``rx_*``, ``tx_*``
     - the top's windows less 10 ps for the top's wires
     - the partition's clock at the pin
   * - scan ports, func
     - 100 ps, a token budget: in functional mode nothing outside samples or drives them
     - the chain's clock, mean arrival
   * - ``fl<n>_rx_*``, shift
     - data changes 200 ps to 4 ns after the edge
     - ``fl<n>_rclk`` at the pin
   * - every other port, shift
     - 4 ns
     - the port's domain clock, mean arrival

Every core-side pin of the partition is registered on both sides of the boundary,
so a boundary path is a flop, its wire to the pin, and the other level's wire to
its flop. Each level takes 40% of the period, and the remaining 20% (182 ps) covers
the skew between the top's and the partition's clock trees (120 ps over the
hierarchy) with margin.

The receive window at the top pins is data stable 200 ps either side of the
``rclk`` edge, so the data may change from 200 ps to 1050 ps after it. The partition
pins sit right behind the top pins on the south edge, so the partition takes the
same window widened by 10 ps each way (190 ps to 1060 ps). The transmit outputs are
treated the same way, ±90 ps in the partition for ±100 ps at the top.

The PHY drives the receive pins the same way while the chains shift, so in
shift mode the top's receive inputs keep the window at the pins, with the shift
budget of 4 ns as its late end. A budget from the mean ``rclk`` arrival would
find no register at the top, since every capture flop lies inside a partition.

Exceptions
----------

Each exception has its reason in a comment right above it. This is the proof or the
argument behind each.

.. list-table::
   :header-rows: 1

   * - exception
     - where
     - why it is true
   * - ``set_case_analysis`` on ``scan_en`` and ``test_mode``
     - every SDC
     - these are the mode definitions: 0 and 0 in func, 1 and 1 in shift. The
       layout flow alone reads the functional constraints with ``scan_en`` left
       free (environment variable ``FTL_SCAN_FREE`` in each level's flow
       configuration): a constant net has no slew in static timing, so with the
       case analysis no repair saw the scan-enable tree, which sign-off read at up
       to 386 ps against the 320 ps limit in the partition. Left free, the tree is
       built to the limit and the scan paths get hold repair. Sign-off, the stage
       reports and the timing views keep the case analysis
   * - ``set_case_analysis 1`` on the reset ports
     - shift
     - the tester holds every reset released while the chains shift; in test mode a reset passes straight to the logic, and reset is applied only outside shift
   * - ``set_multicycle_path 0 -setup`` and ``-1 -hold`` to ``tx_*``
     - func, both levels
     - the interface requires each transmit output to change within 100 ps of the forwarded clock's edge that the same ``txclk`` edge produces. Comparing launch and forwarded clock on the same edge is that requirement written as a check; with the default edges the tool would compare against the next edge, which is not the interface. No path is relaxed by it: the window is checked on both sides
   * - ``set_max_delay 800 -ignore_clock_latency`` and ``set_false_path -hold`` between every pair of clocks with paths between them
     - func and shift
     - every pair of clocks is asynchronous. Each crossing goes through a two-flop synchronizer (resets, toggles of the APB bridge, Gray pointers of the FIFOs), or is data held stable in flops while its qualifying pointer or toggle crosses. The bound of 800 ps keeps each such wire short, and hold has no meaning between unrelated clocks
   * - ``set_max_delay 900`` and ``set_false_path -hold`` from the reset ports
     - func
     - each reset is asserted asynchronously and released through synchronizers in every domain it reaches; the bound, under one core period, keeps the raw reset's wire and the reset gating in front of the synchronizers short. At the top it covers the wire to the east partition (about 200 ps) and the partition's own reset gating, which the partition bounds at 500 ps (its timing view had asked up to 800 ps before that bound)
   * - ``set_disable_timing -from RESETN -to QN`` on the flops with an asynchronous reset (the synchronizers)
     - func
     - a reset's assertion reaches the logic behind a synchronizer through its asynchronous clear, and the reset is held for its minimum length (tens of cycles of every clock it reaches), so that passage is no single-cycle path. Without this the bound from the reset port ran through every synchronous reset of the level. Release is still timed: it starts at the synchronizer's clock edge

No exception lies inside one clock except the transmit multicycle above, which is
the interface's own definition, and no path is declared false within a clock.
