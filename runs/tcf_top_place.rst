First placement of the top
==========================

The top was synthesized with the partitions as black boxes and placed with
``make -f flow/tcf_top/top.mk top-place`` (3 threads), on a stand-in abstract of
the partition: the planned outline (1540.32 by 930.30 um), its pins as the
partition plan places them, and timing views with estimated figures (clock to
output 0.95 ns, input setup 0.40 ns, hd_pop setup 1.60 ns). Every figure below
rests on that stand-in and is an estimate. Placement was neither timing- nor
routability-driven, and no timing repair beyond the placer's design repair ran.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die (6:1)
     - 6232.32 by 1038.72 um
   * - top's cells after synthesis
     - 7,061 (1,041 registers), 104,000 um2 without the partitions
   * - placed instances
     - 8,853
   * - north strip utilization (target 56%)
     - 28.5%, strip 63.8 um
   * - worst east-west cut of the north strip
     - 561 nets at x = 3250 um, against 304 Metal3 and Metal5 tracks
   * - setup WNS, func, slow, placed (target within 5% of 8.333 ns)
     - -6.47 ns, TNS -619.8 ns
   * - setup WNS, bank_off
     - -4.68 ns
   * - setup WNS, scan_shift
     - 0.00 ns
   * - merge loop, u_part0 head register to u_part0/hd_pop
     - arrival 11.20 ns against 6.48 ns required, slack -4.72 ns
   * - global route overflow
     - not run

The worst path starts at the sequencer's ``live`` register, fans out through
iso_en to the 786 clamps (4.1 ns of buffer tree), and crosses the merge to
``u_part2/hd_pop``::

    u_power.live$_DFF_PP0_/Q                           0.30
    load_slew1933/X  (iso_en tree)                     4.12
    g_upper[3].u_iso.g_hd_data[13].u_gate.u_cell/X     5.16
    g_upper[2].u_iso.u_bank_hd_pop.u_cell/X           12.73
    u_part2/hd_pop                                    12.95  required 6.48

Diagnosis
---------

The north strip of 16 rows is twice as tall as the top's present logic needs
at 56% (about 8 rows). The strip's worst cut, over u_part2's pin cluster, holds
561 nets, because nothing keeps each register slice above its partition's pin
cluster: slice buses and the iso_en tree cross the middle. A strip of 8 rows
would meet the utilization and fail the cut by far. Both figures must be taken
again with the register slices fenced above their clusters before the strip
height is chosen.

The merge loop misses by 4.7 ns at placement, with no timing repair and with
estimated partition arcs. The iso_en tree (one net to 786 clamps) sits on the
worst path; it can be cut by clamping the head bus and the pop with a register
copy of iso_en near each cluster.

Not run or not checked
----------------------

Clock tree, timing repair, global and detailed routing, hold, IR drop and
``signoff run --early``. The partition's own abstract did not exist yet. Scan
chains were not yet stitched, so the chain count was not judged.
