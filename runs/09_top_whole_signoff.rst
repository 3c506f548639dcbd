Run 09: the test-mode nets repaired after the tree, and the top's first whole sign-off
=====================================================================================

Build: the main build at commit e9e8220, 6 threads, from the stamps of the
previous build (the partition's stages ran again at 6 threads and gave the
figures of 427da1d: setup +57.8 ps, hold +4.0 ps). Sign-off: ``signoff run
signoff/ftl_quad.toml --record -j 8`` on that build, then ``--only`` runs of the
bench and the partition's gate-level simulation in clean checkouts of later
commits.

What changed
------------

``flow/ftl_quad/test_mode_nets.tcl`` runs after the clock tree: it lifts the
case analysis on ``test_mode``, holds every net outside the test-mode cone from
the design repair, repairs the cone against 45% of the slew limit and keeps it
from later repair. At the placement estimate 3 of 11 nets were over 200 ps
(worst 414 ps on the clock-gate enables, 315 ps on the inverted copy feeding
the reset bypass cells) and none after (worst 169 ps), with 4 buffers and 3
resized cells. Routed, with the flow's extraction, the cone's worst load reads
267 ps against the 320 ps limit.

Results
-------

- Top alone: setup +2.0 ps (SS), hold +7.7 ps (FF), global route -17.8 ps with
  no overflow, closed after detailed routing; no router violations; 73,751
  cells, 11,005 um2.
- Own checks, all pass: flat setup +1.5 ps and hold +3.1 ps at SS, hold +4.0 ps
  at FF (functional); shift setup +96.0 ps; flash receive inputs' shift hold
  +147.6 ps (SS), +97.3 ps (FF); ``core_clk`` 502.2 to 580.3 ps, skew 78.1 ps;
  rx spread 17.8 ps; tx -28.0 to -21.0 ps; idle power 12.7%; SLVT 7.3% of
  286,259 cells; IR 1.60% / 1.86% at the top, 1.85% / 2.09% with the partition;
  utilization 60.8%; scan shift through all 19 chains; no unknown control output
  after reset.
- Sign-off, whole run: 24 checks pass. Electrical: the 6 test-mode slew pins
  are gone (the pending row was reported as matching nothing); 428 ports still
  lack a buffer. Slack: only the 68 flash receive inputs in shift mode (-74.5 ps
  SS). Mutants 20 of 30. Gate-level simulation failed at 0 ns on every run, on
  the partition's RTL check ``head_copy`` in ``ch_cw_tagger``. Levels: no run
  of the partition had judged the rebuilt partition GDS.

Diagnosis
---------

- The shift-mode hold: the constraints as read by sign-off time the receive
  inputs from the ideal ``rclk`` edge, with no reference pin, since the mean
  clock arrival finds no register of that clock at the top. The partitions'
  registers sit about 220 ps later, and timed flat the inputs hold by 147.6 ps.
  Gating the capture flops' data in the partition would leave the partition's
  view, one for all modes, with the same hold arc. The item is pending as one
  of the sign-off, with the flat check standing in.
- The gate-level failures: a reset that is low from time 0 gives the
  synchronizers no falling edge, so they clear only at their first clock edge,
  and checks and outputs read registers that random and all-ones starts fill.
  A flag in the top's units (d23b593) did not help, since those starts fill
  it as well. The bench now lowers every reset at time 0 and holds the
  design's checks off for the first 16 edges of the power-up reset (2f495e3,
  aabad78). In the partition's gate-level check with 2f495e3 the runs from
  seeds 1 to 3 passed and the all-ones start failed on the AXI valids three
  edges into the reset, which aabad78 answers; the check at aabad78 had not
  finished.
- The bench of aabad78 passes ``--only lock,design,bench`` at the top (12 of 12
  runs).

Decision
--------

The flow of e9e8220 stays. Port buffers, mutants, the gate-level runs at
aabad78 and a new whole run of the partition remain.

Trial after this record: port buffers with a band of rows
---------------------------------------------------------

On the local branch ``trial-port-buffers`` (commit 7c6d1f7, not in main), the
partitions were lifted by 2.16 um (four row pairs), so that each of the 160
flash ports gets a kept buffer in the band below its partition pin. The 757
core-side and APB ports and the 35 scan ports also get kept buffers. The
APB, scan and test pins moved beside the north strip.

One build (6 threads) gave these results:

- Top alone: setup -8.3 ps at ``axi_rdata[18]`` (its port buffer plus three
  hold buffers) and hold +4.1 ps.
- 8 router shorts, between the VSS rail of the band's top row and the
  partitions' rails. Commit 770fbae, which cuts that row, was not built.
- Flat timing: setup +8.1 ps at ``req_ready``, but hold -4.7 ps at SS. The
  top's registers came out 22.5 ps after the partitions' on average, and the
  step after the clock tree delays only the top's branch, when the partitions
  are late.
- The rx-window check found none of the capture flops, because its walk stops
  at the new port buffer.

No sign-off ran on this build. What remains before this trial can land:

1. Build 770fbae and confirm the shorts are gone.
2. Let the alignment after the tree delay either branch.
3. Let the rx-window walk pass through buffers; its kept bad input must still
   fail afterwards.
4. Run sign-off's electrical and slack checks on the result.
