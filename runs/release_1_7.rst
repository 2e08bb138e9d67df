Release 1.7: the drain after a stall in the band of 1,572,864 to 2,097,152 cycles
=================================================================================

Release 1.7 mends the drain after an evt_ready stall whose length modulo 2^21 cycles lies
between 1,572,864 and 2,097,152 cycles, and lays out both levels again from the mended
RTL. The specification's section Long evt_ready stall gives the behaviour.

The defect
----------

Release 1.6 read a timestamp 2^22 samples or more ahead of the watermark (modulo 2^24) as
old. After a stall in the band the queued timestamps read 1 to 2^22 - 1 samples ahead, so
the groups found no eligible front, the head stage's due flags stayed low and the merge
held the heads until wm_live had passed them, up to 2^19 cycles later. The new bench run
+test=band_stall (a stall of 1,600,000 cycles, commit 7fa612a) failed on release 1.6's
RTL::

  long stall: 159 events queued at its end, out 836 cycles after evt_ready rose, 834 idle output cycles
  ERROR: ... cycle 1603022: 157 of 159 events queued in the stall still held 836 cycles after evt_ready rose

A 24-bit timestamp cannot tell such an event from a fresh one, so the mend marks the
events by the stall's length. The head stage counts the cycles in which hd_valid is high
and no hd_pop came, and after 2^20 + 2^16 of them marks every event then held as old,
again after each further count. Each bank keeps one flag per channel, set by the mark for
a channel that holds events and cleared once its queue and head buffer are empty; the
group queues and the head registers carry an old flag per entry, and the new partition
output hd_old tells the merge that the head is not later than any watermark. The hold
register restarts from wm_live at a mark and keeps out old timestamps.

A first version counted each channel's old events exactly (an 8-bit count per channel,
loaded from the queue pointers at the mark). It added 2.2% to the partition's cell area
and put the die at 1,624,937 um2, over the goal of 1,600,000 um2 even with the repair
allowance cut to 5%. A pointer copy per channel saved little (2.1%). The per-channel flag
adds 0.5%. Its cost is that a fresh event joining a channel that still holds old events
is old too, so the order after a long stall is settled once the queues have drained, as
the specification words it; the model follows that rule (commit 1d4f296).

Tests
-----

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - run
     - release 1.6's RTL
     - release 1.7's RTL
   * - +test=band_stall, 1,600,000 cycles
     - 157 of 159 events still held 836 cycles after the rise
     - 159 events out 196 cycles after the rise, 1 idle cycle, order judged again after 216
   * - +test=long_stall, 2^20 + 64 cycles
     - passed, 159 events in 160 cycles
     - passed, 159 events in 160 cycles, order judged again after 220
   * - +test=marks_stall, 2,700,000 cycles with edges every 400,000
     - not run
     - 177 events out 206 cycles after the rise, order judged again after 220

With a channel's flag never cleared, band_stall and marks_stall fail on out-of-order
events once the channels have drained ('out of order: ch 10 ts 4842131 ... after ts
4842173'). The model as it was before commit 1d4f296 would have failed marks_stall on
such a fresh event of a still-old channel ('out of order: ch 26 ts 4841793 ... after ts
4841838'), which the specification allows.

The first whole sign-off run of the partition left mutants at 25 of 30 (83.3%, at least
85%). One survivor counted a channel of group 3 as holding while the group queue was not
empty; +test=skew now enables every channel of u_part0 while a neighbour of its bank waits
in the head stage (commits 6ef89af and d716813), which catches it. The survivor in the new
logic (the group queue head's old flag when the queue was empty) needs a mark, which no
sign-off run reaches in its 40 s.

Layout
------

The partition's synthesized cell area grew from 984,519 to 989,102 um2 (20,312 cells
against 20,030). With the repair allowance of 7% the die would have been just over the
goal, so it is 6%: the partition is 1,698.72 by 937.44 um (1,592,448 um2) and 53.3%
placed. Its height is unchanged, so the top's die stays 6,865.92 by 1,144.32 um. hd_old
joins the partition's pin row between hd_active and hd_valid. The stall timer first took
hd_pop directly; its 21 flops on the late pin cost the partition 0.1 ns at the flow's
final stage (+0.143 ns), and through a register the slack came back (+0.242 ns).

Sign-off
--------

Whole runs with --record, each on the layouts built in the working tree at commit 1d4f296
(runs/signoff.csv):

.. list-table::
   :header-rows: 1
   :widths: 22 40 19 19

   * - configuration
     - verdict
     - setup
     - hold
   * - tcf_part
     - SIGNOFF PASS, 30 passed (drc with the extra rules 3 of 3, lvs 10 of 10, mutants
       26 of 30 and 20 of 20)
     - +0.255 ns
     - +0.070 ns
   * - tcf_top
     - SIGNOFF PASS, 31 passed (func, bank_off and scan_shift, every corner; mutants 27 of
       30 and 17 of 20)
     - +0.719 ns
     - +0.074 ns
   * - tcf_part_filled
     - SIGNOFF PASS, 30 passed (drc with the extra rules 3 of 3)
     - +0.255 ns
     - +0.070 ns
   * - tcf_top_filled
     - SIGNOFF OPEN, 31 passed, open only drc's AFil.g (pending): the global Activ 34.46%
       against 35%
     - +0.719 ns
     - +0.074 ns

The first whole run of the partition, on the same layouts at commit 24b35ac, ended
SIGNOFF FAIL on mutants alone (25 of 30), which the test above answered. Other figures of the recorded
runs: power at the workload 37.13 mW a partition and 160.52 mW at the top; static drop at
peak 0.039% in the partition and 0.84% at the top's worst rail (VSS); lines and branches
98.7% and 98.8% in the partition, 99.2% and 99.3% at the top; 86,552 cells over both
levels; output rate 1,000 events per 1,000 cycles.

The flow's final timing against sign-off, func: partition setup +0.242 / +0.255 ns and
hold +0.073 / +0.070 ns; top setup +0.625 / +0.719 ns (94 ps pessimistic, against 59 ps in
release 1.6) and hold +0.079 / +0.077 ns.

Own checks
----------

Run one by one on the same layouts, as make signoff runs them (commands in the README):

* Flat timing of both levels with sign-off's netlists and parasitics (make loop): setup
  +0.718 ns and hold +0.070 ns, worst over three modes and three corners; the merge loop
  +0.746 ns (into u_part3); its planted cut period failed.
* Timing with the fill taken as ground (make fill-timing), both levels over the budget:
  the top +0.718 to +0.590 ns in func and bank_off at the slow corner (128 ps, budget
  100 ps), on the write data path from the AXI slave to u_slice3; the partition 79 ps in
  scan_shift at the slow corner (+28.845 to +28.766 ns, budget 50 ps) and 13 ps in func;
  hold gains at both. Flat, +0.718 to +0.590 ns. The extraction match and the planted
  budgets passed.
* Isolation structure of the final netlists: 618 input and 170 output bits clamped; the
  planted netlists failed. The four-state run with the upper bank unknown: 3,641 events
  checked.
* Supply drop along the partitions' pins: worst 0.0087%; its planted layout refused.
* Scan shift through every chain of both levels (longest 1,239 flops), the four-state
  reset runs in three orders, the isolation structure of the RTL, and the 49 rail_lost
  mutants (all caught).
* Stuck-at patterns of the final netlists: partition 94.42% test and 92.16% fault
  coverage with 3,005 patterns, flat top 94.78% and 92.26% with 12,352 patterns.
  The partition's patterns simulated serially and with direct loads, its fault sample,
  its STIL program read back and read by the second parser, each with its planted
  failure, passed. At the top the same passed (the fault sample: 1,000 faults, 1,000
  agree), but for the second parser's reading of the top's STIL program, which had not
  ended after 8 minutes when this record was written.
* The kit's antenna deck made stricter: 159.77 of 200 (79.89%) on the top's GDS and
  158.65 (79.33%) in the partition's.
* Density of the filled levels: partition Activ 36.20%, the top's die 34.46% (the pending
  AFil.g), every window rule met.
