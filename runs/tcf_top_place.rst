Placement of the top on its floorplan
=====================================

The top runs on the root flow, ``make LEVEL=tcf_top synth floorplan place check
picture``, with the partition's own views (build/tcf_part/views, written from the
partition's routed database). Synthesis reads the partitions as black boxes from
their Liberty, builds for speed and keeps the merge (tcf_merge) and the clock
and reset unit (tcf_clocks) as modules built in place, so that every one of
their cells carries its instance path. The floorplan puts the partitions in a
row with 20 um channels, u_part0 and u_part1 R0 and u_part2 and u_part3 MY, a
north strip of 28 rows and a south strip of 4 rows. The die keeps its 6:1
aspect.

The north strip holds the units in fences sized for 54% of their cells, with
the top 4 rows and every fifth row of each fence left free for repeaters. The
merge, with the time base and the clocks, stands over the pin clusters of
u_part1 and u_part2 at the middle of the die. The north clamps of u_part2 take
the bottom 12 rows right over that partition's cluster, a notch in the east end
of the merge's fence, and slice 2 follows east of them. Slice 1 stands west of
the merge, and the clamps, slice and sequencer of u_part3 follow at its
cluster. The timestamps, valid and active flags of the heads and the pops are
kept on Metal4 and Metal5.

Results
-------

"Before" is the committed run (commit c759ae8). "Watermarks only" is the same
flow and floorplan with the merge's registered watermarks (commit 0e566ba) on
the partition's previous views. "This run" is the flow above with the partition's
views from its routed database (build/tcf_part/views) and the
timing script, scripts/merge_loop.tcl, in each sign-off mode on the partition's
slow Liberty view and flat on both levels' placed netlists with estimated
parasitics (scripts/placed_parasitics.tcl on the partition's placed database).
Clocks are ideal, at the slow corner with 5% derates.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - watermarks only
     - this run
   * - die
     - 6684.48 by 1114.08 um
     - 6684.48 by 1114.08 um
     - 6912.00 by 1152.00 um (core 6221.28 by 1141.56 um)
   * - top's cells after synthesis
     - 7,563 (1,034 registers)
     - 7,657 (1,134 registers)
     - 7,673 (1,134 registers), 2,812 of them in u_merge
   * - north strip
     - 18 rows, 64.3 um
     - 18 rows
     - 28 rows, 105.8 um above the partitions
   * - utilization over the fences (check, 56% within 4 points)
     - 60.0%
     - 61.0% (fails)
     - 53.6% at the floorplan, 58.1% after repair
   * - worst cut of the north strip, long wires only
     - not counted (774 nets of all kinds)
     - 673 at x = 4010 um (fails, 197 allowed)
     - 300 at x = 3170 um (308 allowed)
   * - setup WNS / TNS, func
     - -2.976 / -107.9 ns
     - -0.930 / -21.1 ns
     - +0.317 / 0 ns
   * - setup WNS, bank_off
     - -2.079 ns
     - -0.530 ns
     - +0.454 ns
   * - setup WNS, scan_shift
     - -0.997 ns (reset recovery)
     - +1.440 ns
     - +19.454 ns
   * - reset recovery, func
     - -0.667 ns
     - +2.023 ns
     - +1.289 ns
   * - merge loop, worst (views)
     - -2.976 ns
     - -0.930 ns
     - +0.317 ns, into u_part3
   * - merge loop, worst (flat)
     - -2.969 ns
     - -1.379 ns
     - +0.009 ns, into u_part3
   * - isolation clamps in the placed netlist
     - not checked
     - 771 of 786
     - 786 of 786

The flat run's WNS is that of the loop; 4,150 nets of the two netlists have no
parasitics there, as before.

Merge loop
----------

Each worst path from a partition's head pins is cut into the partition's output
(clock to its pin), the wire to the merge (repeaters and clamps), the compares
(merge cells whose timestamps come from at most two partitions), the pick, the
wire back to hd_pop, and the partition's input (hd_pop to its head register with
setup and the 0.25 ns uncertainty). Figures in ns, func.

.. list-table::
   :header-rows: 1

   * - into
     - from
     - part. out
     - wire
     - compare
     - pick
     - wire
     - part. in
     - slack
   * - u_part0 (views)
     - u_part3
     - 0.814
     - 2.981
     - 0.732
     - 1.129
     - 0.467
     - 1.749
     - 0.461
   * - u_part1 (views)
     - u_part1
     - 0.843
     - 1.407
     - 3.235
     - 0.129
     - 0.265
     - 1.677
     - 0.776
   * - u_part2 (views)
     - u_part2
     - 0.784
     - 1.711
     - 2.504
     - 0.371
     - 0.399
     - 1.692
     - 0.872
   * - u_part3 (views)
     - u_part3
     - 0.822
     - 2.501
     - 1.374
     - 0.550
     - 1.157
     - 1.612
     - 0.317
   * - u_part0 (flat)
     - u_part0
     - 1.719
     - 1.091
     - 2.848
     - 0.164
     - 0.490
     - 1.874
     - 0.149
   * - u_part3 (flat)
     - u_part3
     - 0.868
     - 2.560
     - 1.412
     - 0.550
     - 1.172
     - 1.762
     - 0.009

The top takes 4.6 to 5.6 ns from pin to pin, against the 3.5 ns that the
partition's constraints leave it (hd_pop due 5.5 ns after the edge). The loop
closes because the partition's side takes about 0.8 ns out and 1.4 to 1.5 ns in
(with setup, without the uncertainty), well inside its 2.0 and 2.58 ns. The two levels' budgets
should be set again from these figures, for example 1.0 ns for the partition's
head outputs and hd_pop due 6.5 ns after the edge. The split between compare
and pick is by the cells' fan-in and includes the wire inside the merge's fence
(963 um wide).

Worst path of this run, views, func (report of scripts/merge_loop.tcl)::

    arrival  pin                                          x (um)
      0.822  u_part3/hd_data[9]                           5026 (origin)
      1.056  g_upper[3].u_iso.g_hd_data[9].u_gate.u_cell  5068
      3.318  rebuffer2614 (tenth repeater, inv_1 to buf_1) 2953
      3.562  u_merge._4052_ (xnor2, first compare)        2899
      5.247  remap4700 (end of the pick)                  2993
      6.065  g_upper[3].u_iso.u_bank_hd_pop.u_cell        5068
      6.404  u_part3/hd_pop, required 6.721               slack 0.317

Cause and fix
-------------

The merge's compares and pick were unnamed gates after synthesis, so only the
merge's registers were fenced and the logic spread over 2 mm of the strip (run
"watermarks only": a u_part2 timestamp ran 1.4 mm west, then 1.8 mm east and
back through the compares). Synthesis now keeps tcf_merge as a module and the
netlist carries its path on every cell, so the whole merge is fenced by name.
The first try of that made the loop worse (-4.27 ns), as it did at the previous
attempt: the layout tool places every new buffer outside all fences, so the
buffers of the merge's own nets landed 400 to 1,300 um away, east of slice 2 and
in the south strip. The fences now leave every fifth row and the top 4 rows of
the strip free, and the buffers stand within a few microns of their nets. The
fences are sized for 54%, since repair's buffers and sizing add about 4 points.
Their regions are inclusive, which gave the same placement as exclusive ones.

The north clamps of u_part2 stood east of the merge, so its heads crossed the
strip twice. They now sit right over the partition's cluster, and the clamps of
u_part3 were already there. Setup repair had rebuilt 15 of the 786 clamps into
the logic beside them; the power intent names each clamp, so they are held during
setup repair. The loop's nets (161 after the clamps) are kept on Metal4 and
Metal5, which the estimates price at a third (Metal4) to a sixth (Metal5) of the
default wire's RC product.

The merge's registered active flags let a partition that had just turned active
count as inactive for one cycle, while its registered watermark was still the
isolated bank's zero, so the others could pop an event that it later undercut.
A directed case showed the pop. In the cycle a partition turns active it now
holds the others back unless it offers a head; this is part of commit 0e566ba.

Reset recovery had two causes. In scan_shift the bound on paths from rst_n was
the core period, while test_mode passes rst_n to registers that only the shift
clock runs; the bound now follows the mode's clock (constraints/tcf_top.sdc). In
func the core reset's test-mode select of tcf_clocks was an unnamed gate that
drives every unit, so it joined no fence and drifted towards the test_mode port
at the west end: in the first fenced run it stood 1.5 mm west of its
synchronizer, and the reset went there and back across the strip (-3.4 ns).
tcf_clocks is now kept as a module, so the select stays in the merge's fence
beside its synchronizers.

Worst cut
---------

The north_cut rule of scripts/check_floorplan.tcl now counts long east-west
wires only. A net crosses a vertical cut when it has pins on both sides, and is
not counted there when the pins on one side all lie in one fence (or one
partition's north pin span) that reaches over the cut. Repeaters outside the
fences belong to no fence, so a buffered wire counts on each of its pieces. The
rule fails on the committed floorplan (673 long wires against 197) and passes
here::

    INFO  north cut              143 driven by fence_slice1
    INFO  north cut              116 driven by repeater or unfenced gate
    INFO  north cut               14 driven by fence_slice2
    INFO  north cut             1646 long nets; the worst cut needs 103.2 um of strip (28 rows)
    PASS  north_cut              300 long wires at x = 3170 um against 440 Metal3 and Metal5 tracks in 105.8 um (70%: 308)

At 70% of the Metal3 and Metal5 tracks (0.48 um pitch) 300 wires need 215
tracks of each layer, 103.2 um, so the strip has 28 rows (105.8 um above the
partitions). The worst cut lies under the west half of the merge, where slice
1's configuration bus runs to u_part1's pins. The test ports are now judged at
the ends of the core rather than of the die, which has grown.

Die and partition width
-----------------------

With the partition at 1540.32 by 1020.60 um the core is 6221.28 um wide and the
6:1 die, set by the core's height, leaves 345 um unused at each end. Keeping the
partition's area (1,572,051 um2) and the strips (4 and 28 rows), a partition of
1630.56 by 967.68 um (256 rows) fills the die: the core becomes 6582.24 by
1088.64 um and the die 6592.32 by 1098.72 um, 5 um beyond the core at each end.
The head pins of u_part0 and u_part3 then lie about 90 um further from the
middle.

Not run or not checked
----------------------

- The flat loop meets the goal by 9 ps only; the partition's placed netlist
  gives 0.87 to 1.72 ns at its head outputs, where its routed views give 0.8 ns.
  A setup margin of 0.3 ns in the top's repair gave +0.507 ns by the views but
  -0.037 ns flat and 310 wires at the worst cut, so it was not kept.
- The cut has 8 wires in hand at 28 rows; between runs of other floorplans it
  moved by up to 40.
- The fence of u_part3's clamps is at 61% and that of the sequencer at 28% (two
  cells wide).
- Repair renames the cells that it rebuilds (remap*), so not every cell of the
  merge keeps its u_merge path; they keep their fence. The synthesis netlist now
  names registers of tcf_clocks' reset domain with other type suffixes; the RTL
  check of sign-off has not been run on it.
- Clock tree, hold, global route and its overflow, the layer rule of the loop
  nets in the router, scan stitching at the top, equivalence of the placed top.
- ``signoff run signoff/tcf_top.toml --early build/tcf_top/synth/tcf_top.v --out
  build/signoff_top_early`` gives SIGNOFF PARTIAL (lock, exceptions, constrained
  and sdc pass); slack, placement and the rest are not judged there.

Placement on the rebuilt partition
----------------------------------

After the partition was widened to 1630.56 by 967.68 um and its head budgets set
to 1.3 ns out and hd_pop at 6.7 ns (commit 03e1377), the top was placed again
with ``make place check loop LEVEL=tcf_top LOOP_STAGE=place`` at commit 190177e.
The die is 6730.56 by 1121.76 um with a 32-row north strip.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup WNS, func, by the partition's views (slow)
     - +0.338 ns, TNS 0
   * - setup WNS, bank_off / scan_shift
     - +0.631 ns / +19.826 ns
   * - flat, both levels' netlists, func slow setup / hold
     - +0.325 ns / +0.167 ns
   * - flat, func fast setup / hold
     - +2.394 ns / +0.058 ns
   * - merge loop, worst (into u_part3), flat
     - +0.325 ns: partition out 0.649, wire 1.175, compare 3.733, pick 0.211, wire 0.803, partition in 1.438 ns
   * - utilization over the fences
     - 59.8% (56% within 4 points: pass); the whole north strip 19.0%
   * - worst north cut
     - 297 long wires at x = 3520 um against 352 tracks at 70% (pass)
   * - scan
     - 4 chains through the top's 1,134 scan flops
