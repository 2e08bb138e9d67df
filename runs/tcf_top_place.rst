Placement of the top on its floorplan
=====================================

The top now runs on the root flow, ``make LEVEL=tcf_top synth floorplan place
check picture``, with the partition's own views (build/tcf_part/views, written
from the partition's placed database). Synthesis reads the partitions as black
boxes from their Liberty and builds for speed, so that the merge's modulo
compares are not left as ripple chains. The floorplan puts the partitions in a
row with 20 um channels, u_part0 and u_part1 R0 and u_part2 and u_part3 MY, a
north strip of 18 rows and a south strip of 4 rows. The die keeps its 6:1 aspect.

Each of the top's units stands in an exclusive fence sized for 56% of its
cells: the AXI slave at the west end, the register slices next to their pin
clusters, the merge with the time base and clocks between the clusters of
u_part1 and u_part2, the north clamps of each upper partition and its
isolation register beside its cluster, the sequencer east of slice 3, and the
sample clamps with their isolation register in the south strip under each
upper partition's sample pins. Cells are assigned by instance name, and a gate
joins a unit when only that unit's registers read it. Placement is timing
driven, buffering is planned anew for every net before legalization, setup is
repaired after detailed placement, and every added cell joins the fence it
stands in.

Results
-------

Figures from the placed database (``make LEVEL=tcf_top place check``), the
timing script in each sign-off mode on the partition's slow Liberty view, and
the same script flat on both levels' placed netlists with estimated parasitics.
Clocks are ideal, at the slow corner with 5% derates.

.. list-table::
   :header-rows: 1

   * - figure
     - first run (stand-in views)
     - this run
   * - die
     - 6232.32 by 1038.72 um
     - 6684.48 by 1114.08 um (core 6221.28 by 1103.76 um)
   * - top's cells after synthesis
     - 7,061
     - 7,563 (1,034 registers)
   * - placed instances
     - 8,853
     - 10,937
   * - north strip
     - 16 rows, 63.8 um
     - 18 rows, 64.3 um of rows above the keep-out
   * - utilization over the fences (target 56%)
     - no fences
     - 55.9% at the floorplan, 60.0% after repair (56.2 to 67.5% by fence)
   * - utilization over the north strip
     - 28.5%
     - 31.9%
   * - worst east-west cut of the north strip
     - 561 nets at x = 3250 um, 304 tracks
     - 774 nets at x = 3560 um, 282 tracks (197 at 70%)
   * - setup WNS / TNS, func
     - -6.47 / -619.8 ns
     - -2.976 / -107.9 ns
   * - setup WNS / TNS, bank_off
     - -4.68 ns
     - -2.079 / -36.4 ns
   * - setup WNS / TNS, scan_shift
     - 0.00 ns
     - -0.997 / -11.8 ns (reset recovery)
   * - merge loop, worst (views)
     - -4.72 ns
     - -2.976 ns, u_part1 hd_wm[6] to u_part3 hd_pop
   * - merge loop, worst (flat)
     - not run
     - -2.969 ns, u_part1 head register to u_part3 head register

Merge loop by partition, func::

    views  u_part0 -2.080  u_part1 -1.774  u_part2 -1.859  u_part3 -2.976 ns
    flat   u_part0 -2.079  u_part1 -1.773  u_part2 -1.854  u_part3 -2.969 ns

The flat run and the views agree within 7 ps on the loop. The flat run's TNS
(-480.8 ns) also counts the partitions' inner paths under the top's constraints.

Cause and fix
-------------

The first run had no fences, so the slices' buses and the isolation enable
crossed the middle of the strip. The isolation enable now comes from four
registers, each placed with its clamps. Without fences' sizing the strip's
utilization could not be judged; with them the 56% target is held over the
fences, and the strip between them is left to the wires.

Repair of single limits left the reset and the long strip wires as chains of
small buffers (70 stages and 9 ns on the core reset). Planning the buffering of
every net anew, before legalization, gives trees; the reset recovery paths
then miss by 0.67 ns at most. The merge's compares were ripple chains at the
first synthesis (6.7 ns of logic), and are now built for speed.

The loop still misses by up to 3 ns. On the worst path about 4.9 ns is spent
between u_part1's hd_wm pin and the compares: the watermark compares read only
the pop outputs, not a register, so they join no fence and spread along the
strip, and each watermark bit fans out to three partitions' compares. An
attempt to fence the whole pop cone with the merge put 2,700 cells (30,000 um2)
in the merge's fence and made the loop worse (-10.6 ns), so it was taken out.

The worst cut counts every net with pins on both sides, local nets inside the
fences included. At 70% of the Metal3 and Metal5 tracks it would need a strip
of about 265 um, against 64 um now; the strip height has not been changed,
because that count needs a cut by long wires only before it can size the
strip.

Not run or not checked
----------------------

- The placement target is not met: func WNS is -2.976 ns against -0.42 ns (5%
  of the period), and the merge loop misses.
- The north_cut rule of the floorplan check fails (774 against 197).
- The die is 6:1, so the core (the row of partitions) leaves about 230 um
  unused at each end.
- Clock tree, hold, global route and its overflow, scan stitching at the top.
- The partition's views come from its placed database of an earlier run; the
  flat run used its later placed database. 4,157 nets had no parasitics in the
  flat run.
- ``signoff run signoff/tcf_top.toml --early build/tcf_top/synth/tcf_top.v``
  gives SIGNOFF PARTIAL (lock, sdc, constrained and exceptions pass); slack,
  placement and the rest are not judged there.
