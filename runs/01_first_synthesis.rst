First synthesis and the read-queue depth
========================================

Both levels were synthesized at full size from the first complete RTL, at the
slow corner with LVT, RVT and SLVT cells, registers kept by name.

.. list-table::
   :header-rows: 1

   * - level
     - ``RQ_DEPTH``
     - synthesized cells
     - registers
     - placed cell area
   * - ``ftl_channel``
     - 24
     - 38,822
     - 17,110
     - 8,919 um2
   * - ``ftl_channel``
     - 28
     - 42,812
     - 18,806
     - 9,774 um2
   * - ``ftl_quad`` (partitions as black boxes, SRAMs as macros)
     - 28
     - 56,589
     - 13,786
     - 10,966 um2 and 8,618 um2 of SRAM

The read queues are most of the partition (33,200 of about 59,000 generic cells in
a trial mapping at 24 entries), so ``RQ_DEPTH`` is the only size knob. The estimate of 65,000 cells a
partition is out of reach inside the accepted range of 8 to 28 entries, so we set
the largest value, 28, which comes nearest. The partition is smaller than the
estimate because the kit's complex cells (AO/OA) absorb much of the queue
multiplexing. The top is larger than its 35,000-cell estimate, mostly in the 16
MSHRs with their waiters and recorded updates and in the boundary registers, and
none of it was cut or padded.

Not run here: timing (see the placement timing record), equivalence.
