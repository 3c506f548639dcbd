Run 16: gate-level runs from random and all-ones starts
=======================================================

Runs: ``signoff run signoff/NAME.toml --only gatesim -j 4`` at both levels, in a
clean checkout of 8d65e3e (bench of aabad78) on the main build of e9e8220, and
the partition's check again at ``-j 3`` on the same build with the
``reset_seen`` flags of d23b593 taken out of the top's RTL. Each check runs the
12 bench runs on the synthesized and on the routed netlist, from three random
starts and from all ones.

Report lines before
-------------------

The whole runs of 427da1d (partition) and e9e8220 (top) failed every gate-level
run at 0 to 2.3 ns. The design's own checks and the bench's reset checks read
registers that the power-up reset had not yet reached: a reset held low from
its initial value gives the synchronizers no falling edge, so their
asynchronous clear acted only at the first clock edge, and the random and
all-ones starts filled every register in between.

Fix
---

The bench starts every reset released and lowers it at time 0, so that the
clear acts at once, and holds the design's checks off for the first 16 core
edges of that reset (2f495e3, aabad78). The simulation-only flags that an
earlier attempt put into the top's units (d23b593) were then found to serve
no check and were taken out (1e50e41).

Results
-------

.. list-table::
   :header-rows: 1

   * - level
     - before
     - bench of aabad78
     - without the flags
   * - ``ftl_channel``
     - every run failed at 0 to 2.3 ns
     - 24 of 24, 3,933 s
     - 24 of 24, 3,776 s
   * - ``ftl_quad``
     - every run failed at 0 ns
     - 24 of 24, 3,581 s
     - not run (the flags never reach a netlist)

Both pending rows for the gate-level check were removed. The bench has changed
since (mutant, arbiter and request-port tests); the gate-level check was not
run again on it, nor on the layouts built after e9e8220.
