Top from placement to GDS
=========================

The top had stopped at global route in every earlier run (see the
implementation flow document, section Top results). Three runs in a build
folder of their own, each from placement on the routed partition's views,
found the remaining causes. Each run is ``make route-ftl_quad`` or
``make final-ftl_quad`` at 6 threads.

Run 1: crosstalk cures off, SRAMs on the M4 grid
------------------------------------------------

Commits e9e71ce (tool layer) and 371f31f. The router's repairs had buffered
the inputs of blocks, resets and wires over the partitions against switching
neighbours, which no limit asks for; the router's own help says these cures
run unless they are turned off (the tool layer's README gives the setting).
With them off the tree stage inserted 2,835 hold buffers, against 6,587 in the
last earlier run (log excerpt in the tool layer, ``tools/logs/``).

Global route passed without overflow (1,870 tracks over the adjusted capacity
on 1,771 edges, all with free tracks), but its repair added 5,756 more hold
buffers, 673 of them on ``u_bound3.cw_word_first``. Detailed routing then
stalled at 838 violations, which the router reported as giving way slowly (log
excerpt in the tool layer, ``tools/logs/``).

Of the violations, 611 were M6 spacing and 293 V6 cut spacing, about 300 along
the north edge of each of ``u_chan0`` to ``u_chan2`` and none along
``u_chan3``. Only ``u_chan3`` had its origin on the M5 track grid (x / 0.048
um = 139.5, 2146.7, 4153.8 and 6161.0), so the other three partitions' M5
pins lay between the top's tracks. The run was stopped in the fifth pass.

A session on the tree's database at the fast corner showed where the hold
buffers at global route came from:

.. list-table::
   :header-rows: 1

   * - estimate
     - ``u_chan3/core_clk``
     - ``u_bound3`` registers
     - worst hold
   * - placement, clock wires at the M5 figure
     - 100.3 ps
     - 312.1 to 313.0 ps
     - -15.5 ps
   * - global routes, no extraction rules
     - 122.6 ps
     - 372.7 to 376.2 ps
     - -36.6 ps
   * - global routes, extraction rules read
     - 102.9 ps
     - 322.9 to 324.2 ps
     - -16.4 ps

Run 2: partitions on the track grid, pins under pins, estimates by the rules
----------------------------------------------------------------------------

Commits 2d0b250 (tool layer) and the floorplan change committed as 69df083.
The partitions' origins are multiples of 0.432 um (channels 8.424 um), each
flash pin is fixed on M5 below its partition pin, and the top's estimates read
the kit's extraction rules. Detailed routing ended with no violations after
eleven passes in 33 s. Global route added 2,244 hold buffers.

Run 3: the same from committed scripts
--------------------------------------

``make views-ftl_channel final-ftl_quad`` at 69df083 in a clean checkout gave
the same figures as run 2 up to detailed route, and the final stage:

.. list-table::
   :header-rows: 1

   * - figure
     - run 1 (earlier runs)
     - run 3
   * - hold buffers after the tree / at global route / after detailed route
     - 2,835 / 5,756 / not reached (6,587 in all before)
     - 2,842 / 2,244 / 89
   * - global route
     - no overflow, 1,870 tracks over adjusted capacity
     - no overflow, 1,543 tracks over adjusted capacity
   * - router violations
     - about 840, stopped
     - 0
   * - setup at SS, extracted
     - not reached
     - +25.1 ps (``core_clk`` +35.3 ps), TNS 0
   * - hold at FF, extracted
     - not reached
     - +11.1 ps, TNS 0
   * - ``core_clk`` over the hierarchy at SS (own clock check)
     - not reached
     - 510.4 to 563.1 ps, skew 52.7 ps
   * - cells, standard-cell area, utilization
     - 67,121 at the tree
     - 68,739, 10,576 um2, 58.6%

The floorplan check read 15 of the top's 19 scan chains as open, since repair
had put inverter pairs on the scan-in wires and the check followed buffers
only; it now follows inverters too (8bc5c86), and all 19 pass.

Runs 4 to 9: flat timing and drop over the hierarchy
----------------------------------------------------

From an empty build folder at 39f9afc (the top now built on the routed
partition's views), with a newer partition, the top alone met timing (setup
+21.1 ps, hold +7.0 ps) but the flat check of the project failed::

   FAIL  func fast hold wns -11.6 ps, tns -1099.1 ps, 144 failing endpoints

The failing ends were ``axi_w*`` and ``dec_*`` outputs. Their budgets count
from the register nearest the mean clock arrival, and flat that mean takes in
the partitions' registers. From the clock check's arrivals:

.. list-table::
   :header-rows: 1

   * - ``core_clk`` registers
     - slow corner, mean
     - fast corner, mean
   * - top (14,031)
     - 423.3 ps
     - 261.9 ps
   * - partitions (70,656)
     - 449.2 ps
     - 287.0 ps
   * - all
     - 444.9 ps
     - 282.9 ps

Repairing the outputs against 20 ps more hold (fe20169) left 7 of them at
-6.3 ps and moved 21 input ends from ``dec_ready`` to -12.7 ps of setup. The
clock tree stage then learned to delay the top's branch when the partitions'
registers come out late (a837431, 05f50da); with the partition of the day
they came out 23 ps early instead, and flat timing passed with nothing
delayed (setup +32.9 ps, hold +0.1 ps). The output margin went to 30 ps. The
taller partition of b9ba8bd brought the top's utilization to 56.7%, under
the 57% bound, and the strip above the partitions is now sized for 80%
density (3d5d82c).

.. list-table::
   :header-rows: 1

   * - figure
     - 39f9afc
     - fe20169
     - 3d5d82c
     - 7b097dc
   * - setup / hold, top alone, final
     - +21.1 / +7.0 ps
     - +11.0 / +6.7 ps
     - +11.5 / +4.3 ps
     - +12.4 / +4.1 ps
   * - flat setup (SS) / hold (FF)
     - +20.8 / -11.6 ps
     - -12.7 / -6.3 ps
     - +11.5 / +4.0 ps
     - +12.4 / +4.0 ps
   * - ``core_clk`` over the hierarchy, SS
     - 400.3 to 466.0 ps, skew 65.7 ps
     - not run
     - 488.6 to 556.4 ps, skew 67.8 ps
     - 504.9 to 581.0 ps, skew 76.1 ps
   * - top's static drop, VDD / VSS (share 2%)
     - not run
     - not run
     - 2.11% / 2.64%
     - 1.60% / 1.84%
   * - router violations, overflow
     - 0, none
     - 0, none
     - 0, none
     - 0, none
   * - utilization at placement
     - 57.4%
     - 57.4%
     - 58.5%
     - 58.5%

The denser strip of 3d5d82c moved the SRAM row, and the drop check found the
worst cells at the far ends of the rows in an SRAM pair's channel (220, 225 um),
which one pair of M5 supply straps in the channel's middle fed. At 7b097dc the
pairs stand on a 43.2 um pitch at one phase of the straps' 4.32 um pitch, and
two straps fall 1.8 um inside the ends of every channel's rows.

The partition changed under these runs (its RTL, its floorplan and its
constraints), so the columns differ in more than the top's scripts.

Not run: sign-off of the routed top, and its DRC and LVS decks.
