Run 11: the hand-off set from an empty build folder, and its read-back
======================================================================

Build: this repository at commit a289093 (main's flow of e49742d with the
frozen outlines), ``make handoff FLOW_THREADS=3`` from an empty build folder,
then ``make handoff-read``, ``make handoff-bad`` and the own checks named below
on the same build. A trial build of the same flow inputs, before the hand-off
scripts were committed, gave the same figures.

What changed
------------

The old ``handoff`` target had never run whole. It copied the constraints
from ``constraints/``, which source the sign-off's helper from this machine and
so cannot be read anywhere else, wrote no manifest and did not notice an empty
file. Now each mode's constraints are read on the final layout at each corner
and written out as plain SDC, the top's set also carries the partition's LEF and
Liberty, ``flow/handoff.py`` refuses a missing or empty view and writes
``MANIFEST.txt``, and ``make handoff-read`` reads every view back in sessions
of its own (integration notes, section Views).

Two first tries of the SDC failed the read-back against the final stage:

.. list-table::
   :header-rows: 1

   * - SDC written from
     - top, setup SS
     - top, hold FF
     - cause
   * - one session at the slow corner
     - +29.2 ps, equal
     - +6.5 ps against +5.4 ps (``core_clk`` +8.7 against +5.4 ps)
     - the budgets' reference register is the one nearest the slow corner's mean
   * - one session with both corners
     - +28.5 ps against +29.2 ps
     - stopped: every ``set_driving_cell`` named the slow library
     - one register for both corners
   * - one session per corner (kept)
     - +29.2 ps, equal
     - +5.4 ps, equal
     -

Sign-off reads the constraints in one session for each mode and corner, so the
per-corner file is also the one that matches it.

Results
-------

``make handoff`` took 10.3 minutes and wrote 32 views. Head of the manifest
(the sizes and checksums follow in the file)::

   commit  a28909399094ec680feb96d0567599fe20d9aa05
   tree    clean
   build   /var/cache/mimulus-ho/build
   stamp   ftl_channel/final      438261179d38d6c5ed6a5c5faf4e6c500431b5c750a9d474bdede32ae3be01c8
   stamp   ftl_quad/final         47c80999e7dc4cc11dc1080d5036b991afa73368ca91d1ba4e2db71f6345d190

Read-back (``build/handoff_read/summary.txt``): every session without error
and with every loaded net annotated; the top's netlist and SPEF with the
partition's hand-off LEF and Liberty give the final stage's slack in all 15
clock groups, with the project's constraints and with the hand-off SDC
(setup +29.2 ps SS, hold +5.4 ps FF); the partition's in all 5 (+63.9 ps,
+8.0 ps); shift mode +151.4 ps and +6.5 ps at the top, +183.1 ps and +8.0 ps in
the partition; LEF and Liberty pins agree (1,018 and 410 signal pins); both
GDS have the right top cell and fill the LEF outline, the top places the
partition four times, and the two SRAM masters are empty cells.
``make handoff-bad``: the packer stops on the empty fast Liberty (twice, once in
each set) and writes nothing.

Own checks on the build:

.. list-table::
   :header-rows: 1

   * - check
     - build H (this run)
     - build of e9e8220 (runs record 09)
   * - top alone, setup SS / hold FF
     - +29.2 / +5.4 ps
     - +2.0 / +7.7 ps
   * - flat, functional, setup SS / hold FF
     - -5.1 / -3.5 ps (FAIL)
     - +1.5 / +4.0 ps
   * - ``core_clk`` over the quad, SS
     - 525.0 to 630.2 ps, skew 105.1 ps
     - 502.2 to 580.3 ps, skew 78.1 ps
   * - rx spread, SS / FF
     - 17.8 / 6.9 ps
     - 17.8 / 6.9 ps
   * - tx against the forwarded edge, SS
     - -30.5 to -27.9 ps
     - -28.0 to -21.0 ps
   * - idle share
     - 12.2%
     - 12.7%
   * - IR drop together, VDD / VSS
     - 1.82% / 2.03%
     - 1.85% / 2.09%

The flat failure is new with the flow of e49742d. Its worst setup path runs
from ``u_lookup.held_write[221]`` (clock at 610.8 ps) to ``req_ready``, whose
budget counts from a partition register at 493.6 ps, so the top's own late tree
costs the path the 117 ps between them. The hold misses run from ``dec_ready``
into ``u_cw_merge.out_word`` (-3.5 ps, nine endpoints, the same in shift mode).
The top's registers sit 591.6 to 630.2 ps down the tree against 525.0 to
587.6 ps in the partitions; in the build of e9e8220 the two ranges overlapped.
It is listed in ``signoff/pending``; the fix belongs to the top's clock tree
and port work that other branches are changing, and was not tried here.

Not checked: DRC and LVS of the hand-off GDS (the sign-off's, not run on this
build), any sign-off check, the top's own Liberty against a timing run of the
netlist (only its pins were read), and the typical-corner SDC against a stage
report (the flow has none at that corner).
