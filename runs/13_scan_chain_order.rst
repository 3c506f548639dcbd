Run 13: scan chains in clock-leaf order
=======================================

Build: a clean build of commit a75b220 (both levels, ``make final-ftl_quad`` at
the default 8 threads), against the main build of e9e8220 (run 09). Counts come
from a short script on each level's final database that walks back from every
scan input through the buffers named ``hold*`` and compares the clock nets of
the two flops of each shift path; the script was run by hand and is not part
of the flow.

Diagnosis
---------

The chains are stitched by location after the first global placement, before
any clock tree exists. The tree builder then clusters flops into leaves that do
not follow the rows of that walk, so most neighbours of a chain end up on two
different leaves. On the build of e9e8220 every hold buffer on a shift path sat
on such a pair:

.. list-table::
   :header-rows: 1

   * - level
     - shift paths within one leaf
     - hold buffers on them
     - shift paths between leaves
     - hold buffers on them
   * - ``ftl_channel``
     - 4,681
     - 0
     - 14,240
     - 3,018
   * - ``ftl_quad`` (top only)
     - 8,066
     - 0
     - 5,885
     - 4,406

Fix
---

``flow/scan_reorder.tcl`` runs in each level's step after the tree, ahead of
hold repair. It follows each chain from its ``scan_in`` port through the
buffers and inverter pairs that placement repair added, keeps its first flop
and its last four (so no chain end moves, and none ends on a synchronizer),
and regroups the middle by leaf net, the leaves in the order of their flops'
mean place in the old chain. Repair buffers left without a load are removed.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - e9e8220
     - a75b220
   * - partition chain 0, changes between leaves
     - 6,860
     - 614
   * - partition hold buffers (on shift paths)
     - 3,525 (3,026)
     - 1,393 (226)
   * - top chains 16 and 17, changes between leaves
     - 2,944 and 3,280
     - 283 and 286
   * - top hold buffers (on shift paths)
     - 6,606 (4,461)
     - 2,208 (135)
   * - partition setup / hold
     - +57.8 / +4.0 ps
     - +58.6 / +7.7 ps
   * - top setup / hold
     - +2.0 / +7.7 ps
     - +2.7 / +4.0 ps
   * - router violations
     - 0
     - 0

Over the quad that is 4 x 2,132 + 4,398 = 12,926 fewer hold buffers. Both
levels shift through all 19 chains in the project's scan-shift simulation
(``make scan-shift-ftl_channel scan-shift-ftl_quad`` on this build).

Flat timing on this build (``make own-flat-timing``) missed: setup -21.4 ps at
``req_ready``, whose path runs through the lookup's combinational ready logic,
and hold -8.9 ps at FF on ``axi_rdata`` inputs, where the top's registers come
out about 67 ps after the flat mean arrival. Neither path is a shift path; the
request port and the alignment of the top's tree are changed separately
(runs records 10 and 15). No sign-off ran on this build.
