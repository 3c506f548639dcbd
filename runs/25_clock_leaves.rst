Run 25: leaf buffers for the top ECO's far flops, and the top's sign-off again
==============================================================================

Build: the main build at 8 threads. The 1.0 top was rebuilt there by make from
the frozen scripts (its constraints had changed in a comment at 96d821c), the
partition and its ECO were up to date, and the top's ECO was built by
``make eco1-ftl_quad`` with the stage of ``flow/eco/eco_clock_leaves.tcl``
(632e273, b8607dc; the run was made from the working copy that those commits
hold).

Cause
-----

The top's whole sign-off of runs record 24 failed its clock check: 7 of 14,251
register clock pins over the 60 ps clock slew limit at TT in both modes, worst
74.1 ps at ``u_lookup.u_miss.waiter_epoch_value[55]``. All seven are epoch
flops of the miss unit's waiters, which the functional fixes add.

The placement stage gives each new flop the nearest leaf net of its root that
has room for it, two new flops a leaf. The 64 epoch flops lie together in about
20 x 20 um (x 102 to 125 um, y 199 to 221 um), beside the logic that reads
them and away from the miss unit's registers. The nearest leaves of the miss
unit's gated clock filled at once, and 62 of the 64 took leaves whose
registers' centre lay 25 to 72 um away (``place/clock_leaves.txt``). The seven
pins over the limit were the ones at 57 to 72 um. The route stage's leaf sizing
had taken 40 leaf drivers of that clock to larger buffers, up to ``BUFx16f``,
and read 1,234 register clock pins over its 70 ps target at the slow corner. A
larger driver does not help against the resistance of the long leaf wire.

Fix
---

A stage between the top ECO's placement and its repair (flow document, section
Functional fixes: how the edit grew) gives the far flops leaf buffers of their
own. A far flop is one that lies more than 20 um from the centre of its leaf's
registers. The far flops are gathered in groups of at most 16, and each group
of at least four gets a copy of the nearest leaf driver of the same root,
driven from that driver's input net, at the group's centre. The partition's
ECO does not run the stage, and its stamps are unchanged.

.. list-table::
   :header-rows: 1

   * - figure
     - runs record 24
     - this run
   * - new flops over 20 um from their leaf's registers
     - 67, below 2 roots
     - 64 of them on 4 new leaves (``clkbuf_eco1_leaf_0__015483_`` to ``_3``,
       ``BUFx4f`` low threshold, 16 flops each), 3 kept (groups of 1 and 2)
   * - new leaves on the stage's estimates (slow corner)
     - 
     - slew 36.3 to 57.5 ps, arrival 525.9 to 536.4 ps; the leaves beside
       them 71.3 and 75.1 ps, 540.5 to 543.8 ps
   * - leaf drivers sized by the route stage
     - 40
     - 6 (``BUFx4`` or ``BUFx4f`` to ``BUFx5``)
   * - register clock pins over 70 ps at the slow corner, route stage
     - 1,234
     - 154
   * - router violations
     - 0
     - 0
   * - cells added, removed, resized, moved
     - 6,373, 3,915, 64, 35,988
     - 6,417, 3,915, 17, 35,821
   * - nets rerouted (the flow's count)
     - 51,129 of 77,701
     - 50,880 of 77,701
   * - setup at SS, all / ``core_clk`` (final stage)
     - +4.0 / +4.5 ps
     - +3.7 / +3.7 ps
   * - hold at FF, all (final stage)
     - +3.0 ps
     - +3.0 ps
   * - ``core_clk`` tree of the top at SS (final stage)
     - 489.1 to 589.1 ps
     - 489.2 to 588.1 ps

Sign-off, clocks and timing first
---------------------------------

``signoff run signoff/ftl_quad_eco1.toml --only clocks,slack,frozen,goals -j 8``
on this layout, with the frozen list's new buffers (c0a5620):

- clocks: every register clock pin at or under 48.3 ps at TT in both modes (worst
  ``u_lookup.stage2[12]``), 0 of 14,251 over; port skew passes. Only the pending
  row failed, for being empty, and was taken out.
- slack 42 of 42: setup +4.1 ps; hold +1.3 ps at FF (1.251 ps,
  ``u_bound0.chan_pd_data[4]`` to ``u_lookup.stage2[76]/SI``), where runs record
  24 read +2.5 ps.
- frozen 6 of 6. The goals errored for want of the bench's figures, which that
  run leaves out.

Own checks (``make eco1-own-checks``): all 16 pass. The ``core_clk`` skew over
the hierarchy is 117.1 ps of 120 (471.0 to 588.1 ps; runs record 24 117.6 ps),
flat setup at SS +3.7 ps and hold at FF +4.2 ps (+4.5 and +4.6 ps), the SLVT
share 7.5% of 283,909 cells (7.4%), the static IR drop of both levels together
1.87% / 1.84% (VSS / VDD), idle over full load 11.6%, utilization 68.0% and
60.6%, rx spread 7.3 to 7.5 ps at SS.

The hold at sign-off and the SLVT share meet their limits (0 ps and 25%) with
less room than in runs record 24 (+2.5 ps, 7.4%). The worst hold path is the same scan path as in runs record 24
(``u_bound0.chan_pd_data[4]`` to ``u_lookup.stage2[76]/SI``, through two hold
buffers). Its clock arrivals are within 0.1 ps of that run's, and its data
arrives 1.2 ps earlier on this route (344.2 against 345.4 ps at FF).

Bench steps for the control survivors
-------------------------------------

Runs record 24's mutant check caught 13 of 20 in control logic, under its bar
of 14. Two bench patches add steps that drive only the pins (verification
document, section Functional fixes of release 1.1):

- ``eco/eco1/60-top-tb-apb-ratio.patch``: ``cpl_pop_fast_pclk`` at the end of
  ``reset_apb`` pops 12 completions one at a time with ``pclk`` at 0.7, 0.9,
  1.2 and 1.6 ns; each pop must lower ``CPL_COUNT`` by one. On mutant 104 (the
  APB slave's waiting flag) it fails: "CPL_POP with pclk at 0.9 ns: CPL_COUNT
  reads 1 after 2 pops of 12 entries". It adds 1,114 core cycles.
- ``eco/eco1/70-top-tb-slot-returns.patch``: ``sends_beside_abort_returns`` at
  the end of ``reset_tx`` makes a transmit reset's burst of slot returns meet
  a chain of sends on each channel, then sends one program more to every die.
  With the router's slot-return compare stuck at 1 for one (channel, die) at a
  time (mutant 95), it fails for each of the 32 with "completion of tag T out
  of slot order on die N". It adds 5,025 core cycles.

Each was tried on copies of the patched tree with the one mutant put in by
``checks/sim/bench_mutant.sh``, and ``make eco1-bench-before-fixes`` still
fails exactly ``cache_order``, ``reset_apb`` and ``reset_core`` with their
messages (at 7922fb7). No step was found for the fixes' epoch flag of the read ports'
shadow registers (mutant 93) or the core root gate's reset term (107); the
verification document gives the reasoning, which is not a proof.

Whole sign-off of the top
-------------------------

``signoff run signoff/ftl_quad_eco1.toml -j 8 --record`` on the main build at
7922fb7 (4,698 s; runs/signoff_excerpts.rst): **SIGNOFF OPEN ftl_quad_eco1**,
29 passed; open: mutants.

- clocks 16 of 16: worst register clock pin 48.3 ps at TT in both modes, 0 of
  14,251 over 60 ps; ``core_clk`` port skew 34.2 ps at SS (limit 45.5 ps).
- slack 42 of 42: setup +4.1 ps, hold +1.3 ps at FF (the path above).
- mutants: 24 of 30 over all modules (80%, bar 85%; the row of
  ``signoff/pending``), 15 of 20 in control logic (75%, bar 70%), the same
  draw as runs record 24 with 104 caught in ``reset_apb`` and 95 in
  ``reset_tx``. The survivors over all modules are the six of runs record 24.
- frozen 6 of 6 (the clock tree's list of exceptions now holds the four new
  leaf buffers and six sized leaf drivers), goals 8 of 8 (cells added 6,417 of
  7,000, removed 3,915 of 3,950, moved 35,821 of 37,000, nets rerouted 61,175
  of 65,000, lookups under updates 741.3 per 1000 cycles), levels 1 of 1 (the
  partition's whole run of runs record 24 on the same partition layout),
  bench 24 of 24 (its runs took 83 s), gate-level runs 24 of 24, coverage,
  DRC, LVS, power, IR, equivalence.

Whole sign-off of the partition
-------------------------------

The partition's sign-off runs the same bench, so its whole run was made again
after the top's: ``signoff run signoff/ftl_channel_eco1.toml -j 8 --record`` on
the main build at 7922fb7 (2,964 s): **SIGNOFF PASS ftl_channel_eco1**, 28
passed; slack 36 of 36 (setup +34.7 ps, hold +10.8 ps), clocks 22 of 22, bench
17 of 17 (its runs took 81 s), gate-level runs 24 of 24, mutants 27 of 30 and
18 of 20 in control logic, frozen 6 of 6, goals 5 of 5; the same figures as in
runs record 24. Its layout is that of runs record 24, unchanged.

Not done here: ``make signoff`` on a clean checkout, ``signoff run --release``
at either ECO level, the hand-off views from these databases, and a timed
``.ci/run``.
