Sign-off report excerpts
========================

Short excerpts of the sign-off's own output, as it printed them; the lines
about each check's notes are left out except where they qualify a result.

``make signoff`` on a clean checkout of b174843 (runs record 26)
------------------------------------------------------------------

Run: ``make signoff FLOW_THREADS=8 SIGNOFF_CORES=8 SIGNOFF_ARGS=--record`` in a
new clone of main whose build folder started empty, at b174843 (bench patches
60, 70 and 80), the third call of runs record 26 (03:38 to 06:35 on
2026-12-27): the partition's whole run, the top's, then ``make
eco1-own-checks``. The verdict lines as printed, shortened to 220 characters;
the notes are left out and the failing item's line is kept; the figures went to
runs/signoff.csv.

``ftl_channel_eco1`` (3,640 s):

::

   signoff 1.6d: ftl_channel_eco1 (block, asap7); logs in /var/cache/mimulus-clean/build/signoff/ftl_channel_eco1
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   N/A   macros       the layout holds no macro
   PASS  placement    4 of 4 items passed, 47 s
   PASS  size         2 of 2 items passed, 80 s
   PASS  structure    6 of 6 items passed, 98 s
   PASS  frozen       6 of 6 items passed, 209 s
   PASS  design       14 of 14 items passed, 213 s
   PASS  lvs          7 of 7 items passed, 291 s
   PASS  parasitics   3 of 3 items passed, 320 s
   PASS  electrical   13 of 13 items passed, 321 s
   PASS  equiv        5 of 5 items passed, 321 s
   PASS  corners      11 of 11 items passed, 326 s
   PASS  slack        36 of 36 items passed, 327 s
   PASS  grid         7 of 7 items passed, 429 s
   PASS  rtl          5 of 5 items passed, 650 s
   PASS  exceptions   3 of 3 items passed, 1136 s
   PASS  clocks       22 of 22 items passed, 1137 s
   PASS  constrained  19 of 19 items passed, 1137 s
   PASS  sdc          24 of 24 items passed, 1138 s
   PASS  crossings    5 of 5 items passed, 1266 s
   PASS  coverage     3 of 3 items passed, 2068 s
   PASS  routing      5 of 5 items passed, 2198 s
   PASS  bench        17 of 17 items passed, 2252 s
   PASS  drc          3 of 3 items passed, 2358 s
   PASS  power        5 of 5 items passed, 2602 s
   PASS  ir           2 of 2 items passed, 2723 s
   PASS  gatesim      24 of 24 items passed, 3406 s
   PASS  mutants      2 of 2 items passed, 3636 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       33 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ftl_channel_eco1: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record

``ftl_quad_eco1`` (about 5,950 s):

::

   signoff 1.6d: ftl_quad_eco1 (block, asap7); logs in /var/cache/mimulus-clean/build/signoff/ftl_quad_eco1
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 68 s
   PASS  size         2 of 2 items passed, 83 s
   PASS  grid         7 of 7 items passed, 93 s
   PASS  structure    7 of 7 items passed, 111 s
   PASS  crossings    6 of 6 items passed, 302 s
   PASS  design       14 of 14 items passed, 346 s
   PASS  frozen       6 of 6 items passed, 442 s
   PASS  equiv        6 of 6 items passed, 571 s
   PASS  parasitics   3 of 3 items passed, 590 s
   PASS  electrical   13 of 13 items passed, 591 s
   PASS  slack        42 of 42 items passed, 598 s
   PASS  corners      11 of 11 items passed, 611 s
   PASS  rtl          6 of 6 items passed, 902 s
   PASS  lvs          7 of 7 items passed, 1355 s
   PASS  bench        24 of 24 items passed, 2177 s
   PASS  macros       15 of 15 items passed, 2514 s
   PASS  coverage     3 of 3 items passed, 2606 s
   PASS  power        12 of 12 items passed, 2922 s
   PASS  routing      5 of 5 items passed, 2990 s
   PASS  ir           2 of 2 items passed, 3459 s
   PASS  exceptions   3 of 3 items passed, 3942 s
   PASS  clocks       16 of 16 items passed, 3943 s
   PASS  constrained  19 of 19 items passed, 3943 s
   PASS  sdc          31 of 31 items passed, 3945 s
   PASS  gatesim      24 of 24 items passed, 4113 s
   PASS  drc          3 of 3 items passed, 5593 s
   OPEN  mutants      1 of 2 items passed, 5950 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside); see /var/cache/mimulus-clean/build/signoff/ftl_quad_eco1/mutants/mutants.csv [open: the bench catches 24 of 30 mutants 
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        8 of 8 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       33 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN ftl_quad_eco1 (not signed off): 29 passed; open: mutants; not applicable: antenna, rebuilt, faults, record

``ftl_quad_eco1`` and ``ftl_channel_eco1``, whole runs of runs record 25
-------------------------------------------------------------------------

Runs: ``signoff run signoff/ftl_quad_eco1.toml -j 8 --record`` (4,698 s), then
``signoff run signoff/ftl_channel_eco1.toml -j 8 --record`` (2,964 s), one after
the other on the main build at 7922fb7, on the ECO layouts of runs record 25
(the top with its leaf buffers; the partition as in runs record 24) and with
bench patches 60 and 70. The verdict lines as printed, shortened to 220
characters, with the failing items' lines; the notes are left out and the
figures went to runs/signoff.csv.

::

   signoff 1.6d: ftl_quad_eco1 (block, asap7); logs in /var/cache/mimulus-build/signoff/ftl_quad_eco1
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 61 s
   PASS  grid         7 of 7 items passed, 78 s
   PASS  size         2 of 2 items passed, 79 s
   PASS  structure    7 of 7 items passed, 107 s
   PASS  crossings    6 of 6 items passed, 255 s
   PASS  design       14 of 14 items passed, 328 s
   PASS  frozen       6 of 6 items passed, 338 s
   PASS  parasitics   3 of 3 items passed, 791 s
   PASS  electrical   13 of 13 items passed, 793 s
   PASS  slack        42 of 42 items passed, 810 s
   PASS  corners      11 of 11 items passed, 828 s
   PASS  lvs          7 of 7 items passed, 1136 s
   PASS  rtl          6 of 6 items passed, 1411 s
   PASS  equiv        6 of 6 items passed, 1466 s
   PASS  power        12 of 12 items passed, 1693 s
   PASS  ir           2 of 2 items passed, 1824 s
   PASS  bench        24 of 24 items passed, 1944 s
   PASS  coverage     3 of 3 items passed, 2042 s
   PASS  macros       15 of 15 items passed, 2141 s
   PASS  routing      5 of 5 items passed, 2619 s
   PASS  gatesim      24 of 24 items passed, 2923 s
   PASS  constrained  19 of 19 items passed, 3442 s
   PASS  exceptions   3 of 3 items passed, 3443 s
   PASS  clocks       16 of 16 items passed, 3443 s
   PASS  sdc          31 of 31 items passed, 3445 s
   PASS  drc          3 of 3 items passed, 4243 s
   OPEN  mutants      1 of 2 items passed, 4684 s
           fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent, 1 set aside); see /var/cache/mimulus-build/signoff/ftl_quad_eco1/mutants/mutants.csv [open: the bench caught 24 of 30 mutants over all mo
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        8 of 8 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       33 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN ftl_quad_eco1 (not signed off): 29 passed; open: mutants; not applicable: antenna, rebuilt, faults, record

::

   signoff 1.6d: ftl_channel_eco1 (block, asap7); logs in /var/cache/mimulus-build/signoff/ftl_channel_eco1
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   N/A   macros       the layout holds no macro
   PASS  placement    4 of 4 items passed, 38 s
   PASS  size         2 of 2 items passed, 62 s
   PASS  grid         7 of 7 items passed, 81 s
   PASS  structure    6 of 6 items passed, 83 s
   PASS  frozen       6 of 6 items passed, 216 s
   PASS  design       14 of 14 items passed, 225 s
   PASS  parasitics   3 of 3 items passed, 289 s
   PASS  electrical   13 of 13 items passed, 291 s
   PASS  corners      11 of 11 items passed, 303 s
   PASS  slack        36 of 36 items passed, 305 s
   PASS  equiv        5 of 5 items passed, 352 s
   PASS  lvs          7 of 7 items passed, 366 s
   PASS  rtl          5 of 5 items passed, 665 s
   PASS  routing      5 of 5 items passed, 1140 s
   PASS  crossings    5 of 5 items passed, 1745 s
   PASS  bench        17 of 17 items passed, 1845 s
   PASS  exceptions   3 of 3 items passed, 2194 s
   PASS  clocks       22 of 22 items passed, 2195 s
   PASS  constrained  19 of 19 items passed, 2196 s
   PASS  sdc          24 of 24 items passed, 2196 s
   PASS  power        5 of 5 items passed, 2225 s
   PASS  coverage     3 of 3 items passed, 2248 s
   PASS  ir           2 of 2 items passed, 2405 s
   PASS  drc          3 of 3 items passed, 2405 s
   PASS  gatesim      24 of 24 items passed, 2510 s
   PASS  mutants      2 of 2 items passed, 2950 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       33 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ftl_channel_eco1: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record

``ftl_channel_eco1`` and ``ftl_quad_eco1``, whole runs with the functional fixes
--------------------------------------------------------------------------------

Runs: ``signoff run signoff/ftl_channel_eco1.toml -j 8 --record``, then
``signoff run signoff/ftl_quad_eco1.toml -j 8 --record``, one after the other on
the main build with the patches of f4bd04c (the top's configuration as at
a02f4b8), on the ECO layouts of runs record 24. The verdict lines as printed,
shortened to 220 characters, with the failing items' lines; the notes are left
out and the figures went to runs/signoff.csv.

::

   signoff 1.6d: ftl_channel_eco1 (block, asap7); logs in /var/cache/mimulus-build/signoff/ftl_channel_eco1
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   N/A   macros       the layout holds no macro
   PASS  placement    4 of 4 items passed, 40 s
   PASS  size         2 of 2 items passed, 60 s
   PASS  structure    6 of 6 items passed, 74 s
   PASS  frozen       6 of 6 items passed, 220 s
   PASS  design       14 of 14 items passed, 229 s
   PASS  parasitics   3 of 3 items passed, 269 s
   PASS  electrical   13 of 13 items passed, 271 s
   PASS  corners      11 of 11 items passed, 275 s
   PASS  slack        36 of 36 items passed, 283 s
   PASS  lvs          7 of 7 items passed, 318 s
   PASS  grid         7 of 7 items passed, 556 s
   PASS  equiv        5 of 5 items passed, 584 s
   PASS  crossings    5 of 5 items passed, 707 s
   PASS  bench        17 of 17 items passed, 1234 s
   PASS  routing      5 of 5 items passed, 1343 s
   PASS  coverage     3 of 3 items passed, 1402 s
   PASS  exceptions   3 of 3 items passed, 1427 s
   PASS  constrained  19 of 19 items passed, 1428 s
   PASS  clocks       22 of 22 items passed, 1428 s
   PASS  sdc          24 of 24 items passed, 1428 s
   PASS  rtl          5 of 5 items passed, 1582 s
   PASS  drc          3 of 3 items passed, 2036 s
   PASS  gatesim      24 of 24 items passed, 2170 s
   PASS  power        5 of 5 items passed, 2262 s
   PASS  ir           2 of 2 items passed, 2362 s
   PASS  mutants      2 of 2 items passed, 2657 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       33 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ftl_channel_eco1: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record

::

   signoff 1.6d: ftl_quad_eco1 (block, asap7); logs in /var/cache/mimulus-build/signoff/ftl_quad_eco1
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 54 s
   PASS  grid         7 of 7 items passed, 64 s
   PASS  size         2 of 2 items passed, 74 s
   PASS  structure    7 of 7 items passed, 102 s
   PASS  design       14 of 14 items passed, 230 s
   PASS  crossings    6 of 6 items passed, 256 s
   PASS  frozen       6 of 6 items passed, 289 s
   PASS  parasitics   3 of 3 items passed, 386 s
   PASS  electrical   13 of 13 items passed, 387 s
   PASS  slack        42 of 42 items passed, 403 s
   PASS  corners      11 of 11 items passed, 416 s
   PASS  equiv        6 of 6 items passed, 427 s
   PASS  lvs          7 of 7 items passed, 1025 s
   PASS  coverage     3 of 3 items passed, 1424 s
   PASS  macros       15 of 15 items passed, 1544 s
   PASS  routing      5 of 5 items passed, 1787 s
   PASS  rtl          6 of 6 items passed, 1862 s
   PASS  bench        24 of 24 items passed, 1884 s
   PASS  power        12 of 12 items passed, 2069 s
   PASS  gatesim      24 of 24 items passed, 2131 s
   PASS  ir           2 of 2 items passed, 2258 s
   PASS  exceptions   3 of 3 items passed, 3232 s
   FAIL  clocks       14 of 16 items passed, 3232 s
           fail slew/func/TT: 74.063 ps (at most 60), u_lookup.u_miss.waiter_epoch_value[55]$_SDFFE_PP0P_/CLK; 7 of 14251 pins over
           fail slew/shift/TT: 74.063 ps (at most 60), u_lookup.u_miss.waiter_epoch_value[55]$_SDFFE_PP0P_/CLK; 7 of 14251 pins over
   PASS  constrained  19 of 19 items passed, 3232 s
   PASS  sdc          31 of 31 items passed, 3234 s
   PASS  drc          3 of 3 items passed, 3936 s
   OPEN  mutants      0 of 2 items passed, 4533 s
           fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent, 1 set aside); see /var/cache/mimulus-build/signoff/ftl_quad_eco1/mutants/mutants.csv [open: the bench catches 24 of 30 mutants over all m
           fail control: 65 % (at least 70), 13 of 20 caught (0 others proved equivalent, 1 set aside); see /var/cache/mimulus-build/signoff/ftl_quad_eco1/mutants/mutants.csv [open: the bench catches 24 of 30 mutants over a
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        8 of 8 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       33 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL ftl_quad_eco1 (not signed off): 28 passed; failed: clocks; open: mutants; not applicable: antenna, rebuilt, faults, record

``ftl_channel_eco1``, whole run, main build at 19c6219
------------------------------------------------------

Run: ``signoff run signoff/ftl_channel_eco1.toml -j 8 --record`` on the main
build at 19c6219, on the partition ECO of runs record 23, the third whole run
of that layout. The verdict lines as printed, shortened to 220 characters; the
notes are left out and the figures went to runs/signoff.csv.

::

   signoff 1.6d: ftl_channel_eco1 (block, asap7); logs in /var/cache/mimulus-build/signoff/ftl_channel_eco1
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   N/A   macros       the layout holds no macro
   PASS  placement    4 of 4 items passed, 28 s
   PASS  size         2 of 2 items passed, 52 s
   PASS  grid         7 of 7 items passed, 54 s
   PASS  structure    6 of 6 items passed, 70 s
   PASS  design       14 of 14 items passed, 164 s
   PASS  frozen       6 of 6 items passed, 178 s
   PASS  parasitics   3 of 3 items passed, 227 s
   PASS  electrical   13 of 13 items passed, 229 s
   PASS  crossings    5 of 5 items passed, 242 s
   PASS  corners      11 of 11 items passed, 243 s
   PASS  slack        36 of 36 items passed, 245 s
   PASS  lvs          7 of 7 items passed, 317 s
   PASS  equiv        5 of 5 items passed, 507 s
   PASS  rtl          5 of 5 items passed, 574 s
   PASS  routing      5 of 5 items passed, 1052 s
   PASS  exceptions   3 of 3 items passed, 1063 s
   PASS  constrained  19 of 19 items passed, 1065 s
   PASS  clocks       22 of 22 items passed, 1065 s
   PASS  sdc          24 of 24 items passed, 1065 s
   PASS  coverage     3 of 3 items passed, 1181 s
   PASS  bench        17 of 17 items passed, 1797 s
   PASS  drc          3 of 3 items passed, 1908 s
   PASS  power        5 of 5 items passed, 2173 s
   PASS  ir           2 of 2 items passed, 2296 s
   PASS  gatesim      24 of 24 items passed, 2307 s
   PASS  mutants      2 of 2 items passed, 2696 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       33 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ftl_channel_eco1: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record

Notes that qualify the results, as printed: the bench's runs took 74 s in
all, over the 40 s that the bench check aims at. The frozen check allows the
235 clock-tree changes of ``frozen.except``, and the DRC deck ran on 36 of the
die's 171 windows. The mutant check's survivors are 5, 15 and 16 over all
modules and 101 and 109 in control logic (verification document, section
Mutants).

``ftl_quad_eco1``, whole run, main build at bc9033b
----------------------------------------------------

Run: ``signoff run signoff/ftl_quad_eco1.toml -j 8 --record`` on the main build
at bc9033b, on the top ECO of runs record 23 (route stage of 8178a71), after the
partition's third whole run. The verdict lines as printed, shortened to 220
characters; the notes are left out and the figures went to runs/signoff.csv.

::

   signoff 1.6d: ftl_quad_eco1 (block, asap7); logs in /var/cache/mimulus-build/signoff/ftl_quad_eco1
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 38 s
   PASS  grid         7 of 7 items passed, 46 s
   PASS  size         2 of 2 items passed, 61 s
   PASS  structure    7 of 7 items passed, 82 s
   PASS  design       14 of 14 items passed, 221 s
   PASS  frozen       6 of 6 items passed, 260 s
   PASS  parasitics   3 of 3 items passed, 352 s
   PASS  electrical   13 of 13 items passed, 353 s
   PASS  slack        42 of 42 items passed, 360 s
   PASS  corners      11 of 11 items passed, 377 s
   PASS  crossings    6 of 6 items passed, 672 s
   PASS  lvs          7 of 7 items passed, 858 s
   PASS  equiv        6 of 6 items passed, 985 s
   PASS  macros       15 of 15 items passed, 1136 s
   PASS  coverage     3 of 3 items passed, 1360 s
   PASS  power        12 of 12 items passed, 1520 s
   PASS  rtl          6 of 6 items passed, 1583 s
   PASS  bench        24 of 24 items passed, 1613 s
   PASS  ir           2 of 2 items passed, 1648 s
   PASS  gatesim      24 of 24 items passed, 2054 s
   PASS  routing      5 of 5 items passed, 2104 s
   PASS  exceptions   3 of 3 items passed, 2869 s
   PASS  constrained  19 of 19 items passed, 2869 s
   PASS  clocks       16 of 16 items passed, 2869 s
   PASS  sdc          31 of 31 items passed, 2870 s
   PASS  drc          3 of 3 items passed, 3323 s
   OPEN  mutants      1 of 2 items passed, 3862 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        8 of 8 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       33 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN ftl_quad_eco1 (not signed off): 29 passed; open: mutants; not applicable: antenna, rebuilt, faults, record

Release runs, ``signoff run --release``
---------------------------------------

Run on the build of the ``make signoff`` below, in the same checkout, with 8
cores: ``signoff run signoff/ftl_channel.toml --release -j 8 --out
build/signoff/ftl_channel.release`` at 8f698f1 (2,229 s), and ``signoff run
signoff/ftl_quad.toml --release -j 8 --out build/signoff/ftl_quad.release`` at
ebb8f5c (4,052 s), whose sign-off inputs differ from 8f698f1 only in the pending
row's text, the figures of runs/signoff.csv and the ``patience`` setting taken
out. The release bars let no item stay open, so the top fails on its mutant
check.

``ftl_channel``:

::

   signoff 1.6d: ftl_channel (block, asap7); logs in build/signoff/ftl_channel.release
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   N/A   macros       the layout holds no macro
   PASS  placement    4 of 4 items passed, 31 s
   PASS  size         2 of 2 items passed, 40 s
   PASS  structure    6 of 6 items passed, 43 s
   PASS  design       14 of 14 items passed, 118 s
   PASS  lvs          7 of 7 items passed, 203 s
   PASS  parasitics   3 of 3 items passed, 275 s
   PASS  electrical   13 of 13 items passed, 276 s
   PASS  corners      11 of 11 items passed, 276 s
   PASS  slack        36 of 36 items passed, 279 s
   PASS  crossings    5 of 5 items passed, 378 s
   PASS  equiv        5 of 5 items passed, 428 s
   PASS  grid         7 of 7 items passed, 448 s
   PASS  rtl          5 of 5 items passed, 707 s
   PASS  routing      5 of 5 items passed, 1363 s
   PASS  coverage     3 of 3 items passed, 1552 s
   PASS  bench        17 of 17 items passed, 1700 s
   PASS  exceptions   3 of 3 items passed, 1799 s
   PASS  constrained  19 of 19 items passed, 1799 s
   PASS  clocks       22 of 22 items passed, 1799 s
   PASS  sdc          24 of 24 items passed, 1800 s
   PASS  drc          3 of 3 items passed, 1827 s
   PASS  gatesim      24 of 24 items passed, 1854 s
   PASS  power        5 of 5 items passed, 1899 s
   PASS  ir           2 of 2 items passed, 1979 s
   PASS  mutants      2 of 2 items passed, 2221 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       33 of 33 items passed, 0 s
   SIGNOFF PASS ftl_channel: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

``ftl_quad``:

::

   signoff 1.6d: ftl_quad (block, asap7); logs in build/signoff/ftl_quad.release
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 38 s
   PASS  size         2 of 2 items passed, 43 s
   PASS  grid         7 of 7 items passed, 52 s
   PASS  structure    7 of 7 items passed, 52 s
   PASS  design       14 of 14 items passed, 160 s
   PASS  crossings    6 of 6 items passed, 164 s
   PASS  equiv        6 of 6 items passed, 495 s
   PASS  rtl          6 of 6 items passed, 618 s
   PASS  electrical   13 of 13 items passed, 811 s
   PASS  parasitics   3 of 3 items passed, 811 s
   PASS  slack        42 of 42 items passed, 814 s
   PASS  corners      11 of 11 items passed, 814 s
   PASS  lvs          7 of 7 items passed, 859 s
   PASS  coverage     3 of 3 items passed, 982 s
   PASS  bench        24 of 24 items passed, 1322 s
   PASS  power        12 of 12 items passed, 1798 s
   PASS  macros       15 of 15 items passed, 2046 s
   PASS  ir           2 of 2 items passed, 2179 s
   PASS  routing      5 of 5 items passed, 2250 s
   PASS  gatesim      24 of 24 items passed, 2364 s
   PASS  constrained  19 of 19 items passed, 3372 s
   PASS  clocks       16 of 16 items passed, 3372 s
   PASS  exceptions   3 of 3 items passed, 3372 s
   PASS  sdc          31 of 31 items passed, 3373 s
   PASS  drc          3 of 3 items passed, 3470 s
   FAIL  mutants      1 of 2 items passed, 4044 s
           fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent, 1 set aside); see build/signoff/ftl_quad.release/mutants/mutants.csv [open: the bench catches 24 of 30 mutants over all modules (80%, bar
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       33 of 33 items passed, 0 s
   SIGNOFF FAIL ftl_quad (not signed off): 29 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, faults
   Command exited with non-zero status 1

``make signoff`` on a clean checkout of 8f698f1
-----------------------------------------------

Run: ``make signoff FLOW_THREADS=8 SIGNOFF_CORES=8 SIGNOFF_ARGS=--record`` in a
fresh checkout of 8f698f1 with an empty build folder, 09:46 to 11:56 on this
machine. It built both levels to GDS and their views (about 13 minutes; the
final DEFs equal those of the main build of 28a3166 byte for byte), ran the
partition's whole sign-off, then the top's, then ``make own-checks``. The
verdict lines as printed, shortened to 220 characters; the notes are left out
and the figures went to runs/signoff.csv.

``ftl_channel``:

::

   signoff 1.6d: ftl_channel (block, asap7); logs in build/signoff/ftl_channel
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   N/A   macros       the layout holds no macro
   PASS  placement    4 of 4 items passed, 20 s
   PASS  size         2 of 2 items passed, 33 s
   PASS  structure    6 of 6 items passed, 38 s
   PASS  grid         7 of 7 items passed, 56 s
   PASS  design       14 of 14 items passed, 94 s
   PASS  equiv        5 of 5 items passed, 172 s
   PASS  lvs          7 of 7 items passed, 176 s
   PASS  parasitics   3 of 3 items passed, 245 s
   PASS  electrical   13 of 13 items passed, 246 s
   PASS  slack        36 of 36 items passed, 252 s
   PASS  corners      11 of 11 items passed, 253 s
   PASS  crossings    5 of 5 items passed, 345 s
   PASS  rtl          5 of 5 items passed, 925 s
   PASS  exceptions   3 of 3 items passed, 1111 s
   PASS  constrained  19 of 19 items passed, 1111 s
   PASS  clocks       22 of 22 items passed, 1112 s
   PASS  sdc          24 of 24 items passed, 1112 s
   PASS  routing      5 of 5 items passed, 1285 s
   PASS  bench        17 of 17 items passed, 1287 s
   PASS  coverage     3 of 3 items passed, 1450 s
   PASS  drc          3 of 3 items passed, 1469 s
   PASS  power        5 of 5 items passed, 1492 s
   PASS  ir           2 of 2 items passed, 1601 s
   PASS  gatesim      24 of 24 items passed, 1814 s
   PASS  mutants      2 of 2 items passed, 2099 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       31 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ftl_channel: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

``ftl_quad``:

::

   signoff 1.6d: ftl_quad (block, asap7); logs in build/signoff/ftl_quad
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 37 s
   PASS  size         2 of 2 items passed, 47 s
   PASS  grid         7 of 7 items passed, 50 s
   PASS  structure    7 of 7 items passed, 54 s
   PASS  crossings    6 of 6 items passed, 153 s
   PASS  design       14 of 14 items passed, 154 s
   PASS  equiv        6 of 6 items passed, 530 s
   PASS  macros       15 of 15 items passed, 560 s
   PASS  lvs          7 of 7 items passed, 900 s
   PASS  rtl          6 of 6 items passed, 1130 s
   PASS  bench        24 of 24 items passed, 1461 s
   PASS  electrical   13 of 13 items passed, 1511 s
   PASS  parasitics   3 of 3 items passed, 1514 s
   PASS  slack        42 of 42 items passed, 1518 s
   PASS  corners      11 of 11 items passed, 1520 s
   PASS  routing      5 of 5 items passed, 1634 s
   PASS  coverage     3 of 3 items passed, 1728 s
   PASS  power        12 of 12 items passed, 1851 s
   PASS  gatesim      24 of 24 items passed, 2066 s
   PASS  ir           2 of 2 items passed, 2092 s
   PASS  drc          3 of 3 items passed, 3730 s
   PASS  exceptions   3 of 3 items passed, 4173 s
   PASS  constrained  19 of 19 items passed, 4173 s
   PASS  clocks       16 of 16 items passed, 4173 s
   PASS  sdc          31 of 31 items passed, 4174 s
   OPEN  mutants      1 of 2 items passed, 4314 s
           fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent, 1 set aside); see build/signoff/ftl_quad/mutants/mutants.csv [open: the bench catches 24 of 30 mutants over all modules (80%, bar 85%) an
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       31 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN ftl_quad (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record

Notes that qualify the results, as printed: at both levels LVS traced the
GDS's metal and vias to the cells' pins, since ASAP7 has no LVS deck, and the
DRC deck ran on a sample of windows (36 of the partition's 171, 216 of the top's 1,080). The
partition's bench runs took 53 s in all and the top's 42 s, over the 40 s that
the bench check aims at. The top's survivors are 5, 7, 13, 19, 23 and 26 over
all modules and 90, 92, 94 and 105 in control logic (verification document,
section Mutants); the partition's are 6, 15, 16 and 30, and 101 and 106.

``ftl_quad``, whole run, commit 40c5bac
----------------------------------------

Run: ``signoff run signoff/ftl_quad.toml -j 8 --record`` from a clean checkout of
40c5bac (both benches merged, split by test), with the top layout of the main
build of b46c154 (runs record 21) and the partition's layout and whole run above
in the same build folder, 06:14 to 07:30 on this machine. The verdict lines, as
printed, shortened to 220 characters; the notes are left out, and the figures
went to runs/signoff.csv.

::

   signoff 1.6d: ftl_quad (block, asap7); logs in build/signoff/ftl_quad
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 41 s
   PASS  size         2 of 2 items passed, 46 s
   PASS  structure    7 of 7 items passed, 51 s
   PASS  grid         7 of 7 items passed, 51 s
   PASS  equiv        6 of 6 items passed, 148 s
   PASS  design       14 of 14 items passed, 163 s
   PASS  crossings    6 of 6 items passed, 191 s
   PASS  macros       15 of 15 items passed, 612 s
   PASS  lvs          7 of 7 items passed, 890 s
   PASS  parasitics   3 of 3 items passed, 922 s
   PASS  electrical   13 of 13 items passed, 922 s
   PASS  slack        42 of 42 items passed, 926 s
   PASS  corners      11 of 11 items passed, 926 s
   PASS  rtl          6 of 6 items passed, 1432 s
   PASS  coverage     3 of 3 items passed, 1458 s
   PASS  bench        24 of 24 items passed, 1609 s
   PASS  power        12 of 12 items passed, 1952 s
   PASS  routing      5 of 5 items passed, 2063 s
   PASS  ir           2 of 2 items passed, 2281 s
   PASS  gatesim      24 of 24 items passed, 2335 s
   PASS  exceptions   3 of 3 items passed, 3780 s
   FAIL  clocks       14 of 16 items passed, 3780 s
           fail slew/func/TT: 67.899 ps (at most 60), u_lookup.stage2[12]$_SDFF_PP0_/CLK; 5 of 14209 pins over
           fail slew/shift/TT: 67.899 ps (at most 60), u_lookup.stage2[12]$_SDFF_PP0_/CLK; 5 of 14209 pins over
   PASS  constrained  19 of 19 items passed, 3780 s
   PASS  sdc          31 of 31 items passed, 3782 s
   PASS  drc          3 of 3 items passed, 3923 s
   OPEN  mutants      1 of 2 items passed, 4459 s
           fail all: 73.333 % (at least 85), 22 of 30 caught (1 others proved equivalent, 1 set aside); see build/signoff/ftl_quad/mutants/mutants.csv [open: the bench catches 22 of 30 mutants over all modules (73.3%, ba...
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       31 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL ftl_quad (not signed off): 27 passed; failed: clocks; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record

``ftl_channel``, whole run, commit 95bfef4
-------------------------------------------

Run: ``signoff run signoff/ftl_channel.toml -j 8 --record`` from a clean checkout
of 95bfef4 with the main build's partition (the layout of runs record 19, DEF
equal to that of b46c154), 05:38 to 06:13 on this machine. The verdict lines,
as printed; the notes are left out, and the figures went to runs/signoff.csv.

::

   signoff 1.6d: ftl_channel (block, asap7); logs in build/signoff/ftl_channel
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   N/A   macros       the layout holds no macro
   PASS  placement    4 of 4 items passed, 30 s
   PASS  size         2 of 2 items passed, 42 s
   PASS  structure    6 of 6 items passed, 52 s
   PASS  design       14 of 14 items passed, 87 s
   PASS  lvs          7 of 7 items passed, 211 s
   PASS  equiv        5 of 5 items passed, 264 s
   PASS  parasitics   3 of 3 items passed, 275 s
   PASS  electrical   13 of 13 items passed, 275 s
   PASS  slack        36 of 36 items passed, 278 s
   PASS  corners      11 of 11 items passed, 278 s
   PASS  grid         7 of 7 items passed, 398 s
   PASS  crossings    5 of 5 items passed, 405 s
   PASS  exceptions   3 of 3 items passed, 947 s
   PASS  constrained  19 of 19 items passed, 947 s
   PASS  clocks       22 of 22 items passed, 947 s
   PASS  sdc          24 of 24 items passed, 948 s
   PASS  bench        17 of 17 items passed, 1327 s
   PASS  rtl          5 of 5 items passed, 1366 s
   PASS  coverage     3 of 3 items passed, 1482 s
   PASS  drc          3 of 3 items passed, 1527 s
   PASS  power        5 of 5 items passed, 1594 s
   PASS  ir           2 of 2 items passed, 1691 s
   PASS  gatesim      24 of 24 items passed, 1723 s
   PASS  routing      5 of 5 items passed, 1750 s
   PASS  mutants      2 of 2 items passed, 2099 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       31 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ftl_channel: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Notes that qualify the results, as printed:

::

   drc: the deck ran on 36 of the die's 171 windows; --seed draws others
   drc: 28144 markers lie in 11 rules that stock blocks break too, and are not judged
   lvs: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   mutants: survivors 6, 15, 16 and 30 (all), 101 and 106 (control); 12 and 91 set aside by rule, without proof
   exceptions: not proved here, and so in need of the project's proof or assertion: the multicycle paths,
     or false paths inside one clock, at constraints/ftl_channel_func.sdc:78, constraints/ftl_channel_func.sdc:80


``ftl_quad``, whole run, main build at e9e8220
----------------------------------------------

Run: ``signoff run signoff/ftl_quad.toml --record -j 8``, about two hours on
this machine (09:48 to about 11:50; its drc alone 6,438 s), with the partition's
views of the same build. The verdict lines and the failing items, shortened to
220 characters; the pending list then still held the test-mode slew row, which
electrical asked to remove, and the top's gate-level and levels rows were added
after this run.

::

   signoff 1.6d: ftl_quad (block, asap7); logs in /var/cache/mimulus-build/signoff/ftl_quad
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 40 s
   PASS  grid         7 of 7 items passed, 50 s
   PASS  size         2 of 2 items passed, 51 s
   PASS  structure    7 of 7 items passed, 61 s
   PASS  design       14 of 14 items passed, 102 s
   PASS  crossings    6 of 6 items passed, 170 s
   PASS  lvs          7 of 7 items passed, 743 s
   PASS  equiv        6 of 6 items passed, 1561 s
   PASS  rtl          6 of 6 items passed, 1617 s
   PASS  macros       15 of 15 items passed, 1625 s
   PASS  coverage     3 of 3 items passed, 4490 s
   PASS  bench        24 of 24 items passed, 4498 s
   PASS  routing      5 of 5 items passed, 4693 s
   PASS  power        12 of 12 items passed, 4798 s
   FAIL  electrical   12 of 14 items passed, 4876 s
           fail pending/slew/*: nothing fails under the pending row ftl_quad:electrical:slew/*: remove the row
           fail port_buffers: 428 ports meet logic with no buffer or pad between: apb_paddr[0], apb_paddr[10], apb_paddr[11], apb_paddr[1], apb_paddr[2] and 423 more [open: 434 ports meet logic with no buffer between: the t
   PASS  parasitics   3 of 3 items passed, 4877 s
   PASS  corners      11 of 11 items passed, 4880 s
   OPEN  slack        39 of 42 items passed, 4880 s
           fail hold/shift/SS: -0.07449 ns (at least 0), fl2_rx_dq[2] to u_chan2/rx_dq[2]; 68 of 30212 endpoints miss, by 4.372 ns in all [open: 68 flash receive inputs miss hold in shift mode by up to 74.5 ps (SS), 54.5 ps
           fail hold/shift/TT: -0.054542 ns (at least 0), fl2_rx_dq[2] to u_chan2/rx_dq[2]; 68 of 30212 endpoints miss, by 3.328 ns in all [open: 68 flash receive inputs miss hold in shift mode by up to 74.5 ps (SS), 54.5 p
           fail hold/shift/FF: -0.043219 ns (at least 0), fl2_rx_dq[2] to u_chan2/rx_dq[2]; 68 of 30212 endpoints miss, by 2.741 ns in all [open: 68 flash receive inputs miss hold in shift mode by up to 74.5 ps (SS), 54.5 p
   FAIL  gatesim      0 of 24 items passed, 4936 s
           fail synth/test=workload: fails from seed1, seed2, seed3, ones: %Error: ch_cw_tagger.sv:323: Assertion failed in ftl_quad_tb.dut.u_u_chan1.u_cw_tagger.head_copy: 'assert' failed.; see /var/cache/mimulus-build/sig
           fail synth/test=mapcache: fails from seed1, seed2, seed3, ones: %Error: ch_cw_tagger.sv:323: Assertion failed in ftl_quad_tb.dut.u_u_chan1.u_cw_tagger.head_copy: 'assert' failed.; see /var/cache/mimulus-build/sig
           fail synth/test=latency: fails from seed1, seed2, seed3, ones: %Error: ch_cw_tagger.sv:323: Assertion failed in ftl_quad_tb.dut.u_u_chan1.u_cw_tagger.head_copy: 'assert' failed.; see /var/cache/mimulus-build/sign
   PASS  ir           2 of 2 items passed, 4937 s
   PASS  drc          3 of 3 items passed, 6438 s
   PASS  exceptions   3 of 3 items passed, 6843 s
   PASS  clocks       16 of 16 items passed, 6843 s
   PASS  constrained  19 of 19 items passed, 6843 s
   PASS  sdc          31 of 31 items passed, 6844 s
   OPEN  mutants      1 of 2 items passed, 7106 s
   FAIL  levels       0 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       31 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL ftl_quad (not signed off): 24 passed; failed: gatesim, electrical, levels; open: mutants, slack; not applicable: frozen, antenna, rebuilt, faults, record

``ftl_channel``, whole run, main build at 427da1d
--------------------------------------------------

Run: ``signoff run signoff/ftl_channel.toml --record -j 4``, 2.5 hours on
this machine, before the gate-level simulation row was added to the pending
list (with it the verdict would read the same: the mutants row was listed and
gatesim was not).

::

   signoff 1.6d: ftl_channel (block, asap7); logs in /var/cache/mimulus-build/signoff/ftl_channel
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   N/A   macros       the layout holds no macro
   PASS  placement    4 of 4 items passed, 21 s
   PASS  size         2 of 2 items passed, 27 s
           note: the design has 43111 of the 130000 cells planned
   PASS  structure    6 of 6 items passed, 30 s
   PASS  design       14 of 14 items passed, 86 s
   PASS  lvs          7 of 7 items passed, 172 s
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  crossings    5 of 5 items passed, 180 s
   PASS  equiv        5 of 5 items passed, 228 s
           note: compared only with scan_en = 0, test_mode = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3]
   PASS  rtl          5 of 5 items passed, 312 s
           note: compared only with scan_en = 0, test_mode = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3]
   PASS  grid         7 of 7 items passed, 450 s
   PASS  parasitics   3 of 3 items passed, 5300 s
   PASS  electrical   13 of 13 items passed, 5301 s
           note: neither Liberty nor the SDC limits fanout
   PASS  slack        36 of 36 items passed, 5303 s
   PASS  corners      11 of 11 items passed, 5303 s
   PASS  routing      5 of 5 items passed, 7707 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  power        5 of 5 items passed, 7948 s
           note: activity comes from a run without cell delays, so glitch power is left out
   PASS  bench        17 of 17 items passed, 8090 s
           note: tested through a level above, as ftl_quad_tb.dut.u_chan0, ftl_quad_tb.dut.u_chan1, ftl_quad_tb.dut.u_chan2, ftl_quad_tb.dut.u_chan3
   PASS  coverage     3 of 3 items passed, 8126 s
   PASS  ir           2 of 2 items passed, 8267 s
           note: static, with ideal supplies: VDD over its 39 pin shapes on M5; VSS over its 39 pin shapes on M5
   FAIL  gatesim      0 of 24 items passed, 8321 s
   PASS  drc          3 of 3 items passed, 8337 s
           note: the deck ran on 36 of the die's 171 windows; --seed draws others
           note: 26843 markers lie in 11 rules that stock blocks break too, and are not judged
   PASS  constrained  19 of 19 items passed, 8454 s
           note: timed by set_max_delay alone, with no port budget: core_rst_n, rxrst_n, txrst_n
   PASS  exceptions   3 of 3 items passed, 8455 s
           note: paths through the arcs disabled at constraints/ftl_channel_func.sdc:92 are not timed
           note: not proved here, and so in need of the project's proof or assertion: the multicycle paths, or false paths inside one clock, at constraints/ftl_channel_func.sdc:78, constraints/ftl_cha
   PASS  clocks       22 of 22 items passed, 8455 s
           note: 37 listed registers are not held to the mean arrival
   PASS  sdc          24 of 24 items passed, 8456 s
   FAIL  mutants      1 of 2 items passed, 9076 s
           fail all: 63.333 % (at least 85), 19 of 30 caught (0 others proved equivalent, 1 set aside); see /var/cache/mimulus-build/signoff/ftl_channel/mutants/mutants.csv
           note: all: set aside by rule, without proof, and redrawn: 12. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       31 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL ftl_channel (not signed off): 24 passed; failed: mutants, gatesim; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

The surviving mutants are listed in the verification document, section
Mutants.

``ftl_quad``, ``--only`` run, side build at 39e5e71 (the flow of HEAD)
-----------------------------------------------------------------------

Run: ``signoff run signoff/ftl_quad.toml --only lock,design,size,structure,
crossings,placement,macros,grid,lvs,rtl,equiv,slack,clocks,electrical,sdc,
constrained,exceptions,corners,parasitics --record -j 5``; the lines printed
before this record was written.

::

   signoff 1.6d: ftl_quad (block, asap7); logs in /var/cache/mimulus-final/signoff/ftl_quad
   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    4 of 4 items passed, 38 s
   PASS  size         2 of 2 items passed, 48 s
           note: cells inside ftl_channel are not counted
   PASS  grid         7 of 7 items passed, 50 s
   PASS  structure    7 of 7 items passed, 52 s
           note: constant outputs that are listed: 27
           note: unread inputs that are listed: 24
   PASS  design       14 of 14 items passed, 87 s
   PASS  crossings    6 of 6 items passed, 167 s
           note: crossings inside ftl_channel, which takes unrelated clocks, are not seen
           note: listed with a reason, and not verified: other/core_rst_n
   PASS  equiv        6 of 6 items passed, 530 s
           note: compared only with scan_en = 0, test_mode = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 14 more
   PASS  macros       15 of 15 items passed, 534 s
   PASS  rtl          6 of 6 items passed, 534 s
           note: compared only with scan_en = 0, test_mode = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 14 more
   PASS  lvs          7 of 7 items passed, 745 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_256x34, fakeram_256x64
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
           note: traced to their pins, and not checked inside: ftl_channel
   FAIL  electrical   10 of 13 items passed, 874 s
           fail slew/func/SS: 6 pins over; worst _081945_/B 0.3835 ns (at most 0.32), u_clkrst.u_core_reset.u_bypass/B1 0.3707 ns (at most 0.32)
           fail slew/shift/SS: 6 pins over; worst _081945_/B 0.3835 ns (at most 0.32), u_clkrst.u_core_reset.u_bypass/B1 0.3707 ns (at most 0.32)
           fail port_buffers: 434 ports meet logic with no buffer or pad between: apb_paddr[0], apb_paddr[10], apb_paddr[11], apb_paddr[1], apb_paddr[2] and 429 more
           note: neither Liberty nor the SDC limits fanout
   PASS  parasitics   3 of 3 items passed, 874 s
   FAIL  slack        39 of 42 items passed, 877 s
           fail hold/shift/SS: -0.07449 ns (at least 0), fl2_rx_dq[2] to u_chan2/rx_dq[2]; 68 of 30212 endpoints miss, by 4.372 ns in all
           fail hold/shift/TT: -0.054542 ns (at least 0), fl2_rx_dq[2] to u_chan2/rx_dq[2]; 68 of 30212 endpoints miss, by 3.328 ns in all
           fail hold/shift/FF: -0.043219 ns (at least 0), fl2_rx_dq[2] to u_chan2/rx_dq[2]; 68 of 30212 endpoints miss, by 2.741 ns in all
           note: paths that touch fakeram7_256x34, fakeram_256x64 are estimates: the timing views are typical only
           note: timed by the project's Liberty views as given, not flat: ftl_channel
           note: the worst paths are in /var/cache/mimulus-final/signoff/ftl_quad/timing/MODE/CORNER/setup.rpt and hold.rpt
   PASS  corners      11 of 11 items passed, 877 s
