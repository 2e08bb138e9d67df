Sizing of the partition
=======================

The staging FIFO depth ``STAGE_DEPTH`` is the partition's sizing parameter
(2 to 6, planned 4). The first synthesis of the full partition was run at three
depths, with the project's synthesis settings (slow corner, registers kept
with their names, the RTL's clock gates kept and no others inferred) on the RTL
of commit e9ad043 with only the depth changed. Counts include the four SRAMs and
the clock gates.

.. list-table::
   :header-rows: 1

   * - STAGE_DEPTH
     - cells
     - buffers
     - registers
     - worst slack, no wires
   * - 2
     - 18,891
     - 591
     - 4,817
     - +0.08 ns
   * - 4
     - 21,174
     - 711
     - 5,857
     - -0.18 ns
   * - 6
     - 23,159
     - 874
     - 6,882
     - -0.23 ns

Depth 2 is the nearest to the plan's 17,000 cells, so ``STAGE_DEPTH`` is 2.
The partition still stands 11% above its estimate. Each FIFO entry holds a
31-bit event, and each channel has four head-buffer entries of 34 bits (one
more than the plan's three, because a slot turns over in four cycles with the
SRAM address taken straight from the arbiter), so storage alone is 4,817
registers. Nothing was padded or cut to approach the estimate.

With depth 2 a full FIFO also accepts an event in the cycle in which the bank
writes its oldest one. Without that, a fast channel that shares its bank with a
slow one lost an event each time the slow one took the write port.

The flow's own synthesis of the committed RTL (``make synth LEVEL=tcf_part``)
gave 18,867 cells, 4,817 registers and 100 clock gates, recorded with the first
placement.

The top
-------

The top's own logic came to 7,061 cells (1,041 registers) in its first
synthesis with the partitions as black boxes, against the plan's 13,000. The
plan's estimate counted the register file and isolation at a larger size than
they need: four register slices take about 3,300 cells, the merge about 2,600,
the two isolation banks 786 clamps, and the AXI slave about 500. No logic was
added to approach the estimate.
