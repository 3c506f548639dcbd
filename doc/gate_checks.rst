Simulation checks of the routed layouts
=======================================

Three targets of the specification are not measured by the sign-off command:
scan shift through every chain, a four-state power-up in which no control
output stays unknown, and idle standard-cell power under 15% of full load. We
check each with a short script of our own. The scan and reset checks run the
routed netlists in the simulator in four states, with the kit's cell models and
without timing (``-nospecify``), so each cell is a zero-delay function. The
power check runs the bench's workload run on the routed netlists, dumps the
value of every net, and lets the router's power report turn the activity of
two windows into power. ``make signoff`` runs them after both levels, and the
tool layer's README lists the make targets.

The kit models its RVT cells only. The LVT and SLVT cells of our netlists get a
renamed copy of the RVT model, made in the build folder, since their function
is the same. The clock gate has a model in the kit. SRAMs use the bench's own
models.

Scan shift
----------

``checks/sim/scan_chains.py`` traces each chain in the routed netlist, from the
``scan_in[k]`` port through buffers, inverters and the ``SI`` pins of scan
flops to the ``scan_out[k]`` port. At the top a chain that enters a partition
takes that partition's chain, traced in the partition's own netlist. The number
of chains is the number of ``scan_in`` ports, and a chain whose trace forks,
stops or ends anywhere but its ``scan_out`` fails the check, as does a scan flop
on no chain or on two. The trace gives each chain's length and polarity:
``SDFHx1`` to ``SDFHx3`` have only ``QN``, so every stage inverts, and a chain
inverts its data when its flops and the inverters on its path add up to an odd
number.

The harness (``tb/gate/scan_shift_channel_tb.sv`` or ``scan_shift_quad_tb.sv``)
holds the level in shift mode as the shift constraints do: ``scan_en`` and
``test_mode`` at 1, every reset released and every functional input at 0. All
clocks run at 100 MHz in phase. ``tb/gate/scan_driver.sv`` puts a random bit on
every ``scan_in`` at each falling edge and logs every ``scan_out`` just before
the next rising edge, for the longest chain's length and 256 cycles more. Every
flop starts unknown. ``checks/sim/scan_shift_check.py`` then requires, for each
chain of length L, that the output in cycle c equals the input of cycle c - L,
inverted for an inverting chain, in every cycle from L on, with no unknown
value. It also searches the delay at which input and output agree, which must
be L.

The table gives the chains of the routed top and partitions from one build of
commit 39f9afc (``make scan-shift-ftl_channel scan-shift-ftl_quad`` at commit
a3f5681, 11 s and 36 s). Chain ``4n + k`` of the top is chain ``k`` of
``u_chan<n>``, and each of the 16 shifted exactly as the partition's own
chain does alone.

.. list-table:: Scan shift of the routed layouts
   :header-rows: 1

   * - chains
     - clock
     - flops each
     - data
     - delay seen
     - result
   * - partition 0, top 0, 4, 8, 12
     - ``core_clk``
     - 8,803
     - inverted
     - 8,803
     - pass
   * - partition 1, top 1, 5, 9, 13
     - ``core_clk``
     - 8,803
     - inverted
     - 8,803
     - pass
   * - partition 2, top 2, 6, 10, 14
     - ``txclk``
     - 193
     - inverted
     - 193
     - pass
   * - partition 3, top 3, 7, 11, 15
     - ``rclk``
     - 1,126
     - as shifted in
     - 1,126
     - pass
   * - top 16
     - ``core_clk``
     - 7,004
     - as shifted in
     - 7,004
     - pass
   * - top 17
     - ``core_clk``
     - 7,005
     - inverted
     - 7,005
     - pass
   * - top 18
     - ``pclk``
     - 85
     - inverted
     - 85
     - pass

The partition's four chains hold all its 18,925 scan flops, and the top's three
own chains all 14,094 of the top. Every shift ran 9,059 cycles, so the longest
chains were compared for 256 cycles and the shortest for 8,974. The partition
of the main build of commit c5a7a73 gave the same lengths.

Four-state reset
----------------

``tb/gate/reset_x_tb.sv`` powers the top up as the interface document says.
Every reset starts unknown and is asserted 10 ps later, before any clock edge,
so that the reset synchronizers see an asynchronous assertion. The channel
resets are released after 40 ns and ``core_rst_n`` and ``presetn`` after
200 ns, their minimum lengths, and every clock runs from time 0. Every valid
and every ready of the outside is held at 0. Data, tags, ``rx_dq`` and the scan
inputs stay unknown throughout, so that none of them can make a control output
known.

The power-up is followed by each reset alone at its minimum length, with 1 us
after each: ``core_rst_n``, ``presetn``, then the transmit and receive reset of
each channel in turn. From the end of the power-up reset to the end of the run
(12.9 us), through the later resets as well, each control output is sampled
between the edges of its own clock: the readies and valids of the core-clock ports at the
falling edge of ``core_clk``, the APB outputs at the falling edge of ``pclk``,
and each channel's outputs while ``txclk`` is high, where a forwarded-clock
gate with an unknown enable would show. The run fails if any sample is X or Z.

.. list-table:: Outputs checked
   :header-rows: 1

   * - clock
     - outputs
   * - ``core_clk``
     - ``req_ready``, ``cmd_ready``, ``pd_ready``, ``dec_valid``, ``axi_arvalid``,
       ``axi_rready``, ``axi_awvalid``, ``axi_wvalid``, ``axi_bready``
   * - ``pclk``
     - ``apb_pready``, ``apb_pslverr``, ``apb_irq``
   * - ``fl<n>_txclk``
     - ``fl<n>_txclk_fwd``, ``fl<n>_tx_ctrl[3:0]`` (``ce_n``, ``cle``, ``ale``,
       ``re_req``), and ``fl<n>_tx_dq[15:0]``, which the interface holds at 0 in
       cycles that carry nothing

.. list-table:: Four-state power-up and single resets (at commit 6b0da8c; layouts
   of one build of commit 39f9afc)
   :header-rows: 1

   * - design
     - target
     - outputs
     - samples
     - unknown
   * - RTL
     - ``reset-x-rtl``
     - 96
     - 984,402
     - none
   * - RTL top, four routed partitions
     - ``reset-x-partitions``
     - 96
     - 984,402
     - none
   * - synthesized top, four routed partitions
     - ``reset-x-netlist`` with ``SIM_NETLIST_ftl_quad`` set to the synthesized netlist
     - 96
     - 984,402
     - none
   * - routed top and partitions
     - ``reset-x-netlist``
     - 96
     - 984,402
     - none

Idle power
----------

The specification asks that an idle block with its clocks running draws under
15% of its full-load standard-cell power. We take full load from the load
window of the bench's ``workload`` run, from ``load_start_ns`` to
``load_end_ns``, where 896 hits arrive at one a core cycle while all four
channels stream codewords. Idle is the run's idle window, from
``idle_start_ns`` to ``idle_end_ns``: 2 us with every clock running and no
traffic, 500 core cycles after the block has been reset and brought up again.
The bench had both windows already, so it was not changed.

The workload run goes through the routed netlists with
``tb/gate/activity_dump.sv`` beside it, which dumps the nets of the top and of
each partition, one level deep, for the whole run. The run must end with
``BENCH PASS`` and print both windows. For each routed level and each window,
the router reads the routed database, the typical-corner Liberty, the
functional constraints and the extracted parasitics, takes the activity of that
window from the dump (``read_vcd`` with the instance's scope and the window's
times), and reports power. Standard-cell power is the sequential,
combinational and clock groups of the report, without macros and pads. A
report in which more than 1% of the pins have no activity from the dump fails,
so a scope that matches nothing cannot pass. The idle share is the sum over the
levels of idle power over the sum of full-load power.

Zero-delay simulation gives no glitches, so combinational power is somewhat
low in both windows. The typical corner is used because the target is a ratio
of the block's own powers. The SRAMs (49.6 mW at full load and 49.4 mW idle by
their views) are macros and not counted. Their clock pins hang on the ungated
``core_clk`` tree, so they are clocked in the idle window too.

.. list-table:: Standard-cell power at the typical corner (``make idle-power-quad``
   at commit a3f5681; routed top and partitions of one build of commit 39f9afc)
   :header-rows: 1

   * - instance
     - full load
     - idle
     - idle share
   * - top
     - 19.40 mW
     - 2.83 mW
     - 14.6%
   * - ``u_chan0``
     - 10.77 mW
     - 3.00 mW
     - 27.9%
   * - ``u_chan1`` to ``u_chan3``, each
     - 10.78 to 10.81 mW
     - 3.00 mW
     - 27.8%
   * - quad
     - 62.55 mW
     - 14.84 mW
     - 23.7%, over the specification's 15%

The workload run on the routed netlists passed and printed the same windows as
on the RTL. ``make idle-power-partitions``, with the top in RTL, gives the same
partition figures (27.8% over the four). The partition of the main build of
commit c5a7a73 read 10.21 mW and 3.00 mW (29.4%).

In the idle window only the ungated parts of the clock trees, the forwarded
clocks and the AXI readies that the memory model drives at random toggle, and
every root gate stays closed. Of a partition's idle
3.00 mW, 2.04 mW is the clock pins of the 1,403 flops on the ungated
``core_clk`` branch and 0.96 mW the trees. Those flops are mostly the write
side of the program-data FIFO (1,046 flops, ``u_flash_if.u_pd_fifo``) and of the
operation FIFO (190, ``u_flash_if.u_op_fifo``), then the configuration and
boundary registers. The top has 959 flops on its ungated ``core_clk`` and
``pclk`` branches, spread over the lookup pipeline's pin and bank registers,
the miss unit and the bridge, and its idle 2.83 mW is 1.33 mW of flops and
1.45 mW of trees. Gating the partition's FIFO storage by its write would take
most of its ungated flops off the ungated branch, which is where most of the
excess lies.

Bad inputs
----------

``make sim-checks-bad``, which CI runs, passes only if each check fails on its
bad input in ``tests/cases/sim_bad`` and names the fault. The scan cases are
edits that ``checks/sim/netlist_edit.py`` applies to a copy of the routed
partition, and the reset case is a patch applied to a copy of the RTL.

.. list-table:: Bad inputs (``make sim-checks-bad`` at commit a3f5681 on the partition of one
   build of commit 39f9afc, about 90 s in all)
   :header-rows: 1

   * - input
     - check
     - how it failed
   * - ``scan_enable_cut.edit``: scan enable of flop 10 of chain 2 tied low
     - ``scan-shift-ftl_channel``
     - chain 2 gave 8,866 unknown outputs after its first 193 cycles
   * - ``scan_chain_cut.edit``: scan input of flop 100 of chain 3 tied low
     - ``scan-shift-ftl_channel``
     - the trace of chain 3 stops at flop 99, whose output feeds no chain element
   * - ``reset_x_bready_no_reset.patch``: ``axi_bready`` without reset, holding its value
     - ``reset-x-rtl``
     - ``axi_bready`` unknown in 13,978 samples from 200.2 ns
   * - ``idle_window_missing.log``: a workload transcript without an idle window
     - ``idle-power-partitions``
     - no ``idle_start_ns`` in the run
   * - ``idle_window_busy.log``: the idle window moved into the streaming after the burst
     - ``idle-power-partitions``
     - idle power 90.2% of full load (93.6% on the main build's partition of
       commit c5a7a73)

Note that the idle-power check fails on the real design as well, so the busy
window shows only that the judgement follows the windows it is given.

What is not checked
-------------------

- Scan capture, and shift at speed: the shift runs without timing, and the
  chains' hold and setup in shift mode are sign-off's to judge.
- Power-up from random or all-ones register states; every start here is
  unknown, which four-state simulation treats pessimistically in the gates and
  optimistically in RTL ``if`` statements.
- Glitch power, and power at the slow and fast corners.

The bench run in four states prints ``BENCH PASS`` but fails 92 immediate
assertions of the RTL at 1.365 ns, inside the power-up reset. The bench drives
its resets low from time 0 without an edge, so the reset synchronizers never
see an asynchronous assertion, and at the first ``core_clk`` edge the units'
reset registers read the still unknown synchronized reset as released for one
cycle. The power check accepts assertion failures inside the first 200 ns and
fails on any later one. The run on the routed top and partitions has none. The reset harness above asserts its resets with an
edge and sees none.
