Release 1.9: the top's TopMetal2 straps and the rule TM2.bR
=============================================================

Release 1.9 lays out the top again with the VDD and VSS TopMetal2 straps of each pair 5 um
apart, as the kit's rule TM2.bR asks, and with a step of the global route stage that
moves repeaters held in a far fence back beside their nets. The partition, its RTL and
its layout are release 1.8's.

The rule
--------

The kit's layout rules, section TopMetal2, rule TM2.bR: a TopMetal2 line wider than 5.0 um
keeps 5.0 um from any other TopMetal2 where the two run side by side for more than 50.0
um. The top's grid has a VDD and a VSS strap in each pair, 6 um wide, and in release 1.8
they stood 3 um apart along the die's whole width: 13 pairs broke the rule (the fourteenth
pair lies in the band that the supply bridges clear).

The kit's deck has the rule among its recommended ones, and its table topmetal2, run as
installed on release 1.8's top (run_drc.py --table topmetal2), found nothing: it measures
the space from TopMetal2 to the wide lines, a separation of two layers, and two wide lines
of which each lies on the other's layer are not seen. The project's own deck,
rules/topmetal2_wide.drc, adds the space among the wide lines themselves. On release
1.8's top GDS it marked the 13 pairs, each at the middle of its run, (3435.88, 18.90) for
the south strip's pair across the die and (2599.15, 98.57), (2599.15, 178.24) and so on,
79.67 um apart, for the pairs over the partitions, which end at x = 5,148.52 um. Every
sign-off configuration now runs the deck in its drc check (decks.own), and make -f
tests/drc.mk own-deck-planted holds it to six drawn cases (in CI and make signoff); with
the wide-pair form taken out it missed two of the three cases that break the rule.

The mend
--------

flow/tcf_top/pdn.tcl sets the pairs' spacing to 5 um. The straps keep their width, so their
vias, the supply bridges, the north edge straps, the taps and the pins are as before
(doc/pins/tcf_top.pins and signoff/tcf_top.sources.toml unchanged). On the new top GDS the
project's deck and the kit's table topmetal2 (TM2.a, TM2.b and TM2.bR) find nothing.

The new grid moved every later stage of the top a little, and the first layout with it
missed setup by 0.600 ns at the slow corner (func and bank_off, six endpoints) on the
configuration write data to u_slice3's registers. The global route stage's repair had
given three repeaters loads far from them, and legalization had then held each in the
fence of the unit where placement's repair had added it: load_slew5188 at x = 2,256 um
drove rebuffer4589 at 5,358 um, whose loads stood at 2,833 um, one of them a repeater
whose own loads stood at 4,016 to 5,358 um. The top's post-global-route step
(flow/tcf_top/grt_repair.tcl) now moves each repeater that repair added and that stands
more than 100 um outside the box of its driver and loads to the median of those pins,
out of its fence, routes the moved nets again and repairs setup once more on the global
routes, before the antenna repair. It moved 7 repeaters, the farthest 2,521 um outside its
pins' box, and left none. The flow's final timing in func: setup +0.840 ns at the slow
corner (release 1.8 +0.740) and hold +0.084 ns at the fast one; the router ended with no
violation.

Sign-off
--------

Whole runs with --record, from make signoff (SIGNOFF_RECORD=1) in the working tree at
commit 031b5e7 (runs/signoff.csv):

.. list-table::
   :header-rows: 1
   :widths: 22 40 19 19

   * - configuration
     - verdict
     - setup
     - hold
   * - tcf_part
     - SIGNOFF PASS, 30 passed (drc with the extra rules and the own deck 4 of 4)
     - +0.274 ns
     - +0.045 ns
   * - tcf_top
     - SIGNOFF PASS, 31 passed (func, bank_off and scan_shift, every corner; drc with the
       own deck 4 of 4; mutants 27 of 30 and 17 of 20)
     - +0.837 ns
     - +0.078 ns
   * - tcf_part_filled
     - SIGNOFF PASS, 30 passed
     - +0.274 ns
     - +0.045 ns
   * - tcf_top_filled
     - SIGNOFF OPEN, 31 passed, open only drc's AFil.g (pending): the global Activ 34.27%
       against 35%; the own deck passed
     - +0.837 ns
     - +0.078 ns

Other figures of the top's recorded run: power at the workload 161.98 mW; static drop at
peak 0.63% on VDD, 0.84% on VSS and 0.48% on VDD_UP; lines and branches 99.2% and 98.1%.
The flow's final timing against sign-off, func: top setup +0.840 / +0.837 ns and hold
+0.084 / +0.078 ns.

Own checks
----------

make signoff (SIGNOFF_RECORD=1) ran as one command in the working tree at commit 031b5e7,
whose flow differs from commit 7086213's in the comments of flow/tcf_top/grt_repair.tcl
alone, from 00:21 to 04:45, with a CI run of the same commit on a fresh clone beside it
for its first 90 minutes. It ended with 54 steps passed and 3 failed::

  --- sign-off of tcf_part: passed in 3944 s
  --- sign-off of tcf_top: passed in 1416 s
  --- partition timed before and after fill: FAILED in 59 s
  --- top timed before and after fill: FAILED in 58 s
  --- tcf_top fault sample against the fault list: FAILED in 5401 s
  --- own TopMetal2 deck seen to mark each planted case that breaks its rule: passed in 4 s
  54 passed, 3 failed

The top's fault sample did not finish: its three simulation shards stop at 3,600 s each,
and when they stopped they had simulated 466, 392 and 29 of the 1,000 sampled faults (the
partition's sample, 1,000 faults of 1,000 agreeing, passed, as did the top's planted
change of class). It was started again at 04:23 (make -f tests/patterns.mk fault-sample
LEVEL=tcf_top), with no other run on the machine but the end of make signoff and a CI
run; at 05:22, about 30 minutes into its fault runs, its shards had simulated 439, 27 and
8 faults. It had not ended when this record was written, and the top's fault sample of
release 1.9 stands as not passed. Release 1.8's sample, of other faults of another fault
list, passed within the limit.

What the steps showed:

* Flat timing of both levels with sign-off's netlists and parasitics (make loop): setup
  +0.656 ns and hold +0.045 ns, worst over three modes and three corners, as in release
  1.8, where the partition sets both; the merge loop +1.024 ns (into u_part3, release 1.8
  +0.911 ns into u_part0); its planted cut period failed.
* Timing with the fill taken as ground (make fill-timing), both levels over a budget. The
  partition, release 1.8's layout, as before: setup at most 30 ps, hold 18 ps at the slow
  corner (+0.236 to +0.218 ns) against 10 ps. The top by the views: setup 103 ps in func at
  the slow corner (+0.838 to +0.735 ns) against 100 ps, 79 ps in bank_off (+1.030 to
  +0.951 ns), 22 ps in scan_shift; no hold lost (worst +0.074 ns after fill). Flat, +0.656
  to +0.630 ns and +0.045 to +0.065 ns. The extraction match and the planted budgets
  passed. Both misses stand in signoff/pending.
* Isolation structure of the final netlists: 618 input and 170 output bits clamped (788
  clamps); the four-state run with the upper bank unknown checked 3,641 events; the
  planted netlists failed.
* Supply drop along the partitions' pins: worst 0.0079%; its planted layouts failed.
* Stuck-at patterns of the final netlists: partition 94.55% test and 92.37% fault
  coverage with 3,179 patterns, flat top 94.90% and 92.44% with 13,274 patterns. The top's
  patterns simulated (64 serially, all 13,274 directly, no mismatch), its planted flipped
  bit and exchanged flops failed, its STIL program was read back and read alike by the
  second parser (39,841 vectors), each with its planted failure.
* The kit's antenna deck made stricter: 159.91 of 200 (79.95%) in the partition's GDS and
  in its copies on the top's, filled and unfilled.
* Density of the filled top: Activ 34.27% (the pending AFil.g), TopMetal2 43.81% (44.91%
  in release 1.8), every window rule met.
* Spares: the farthest standard cell from a cluster's centre is 246 um away at the top
  (252 um in release 1.8; runs/spares_tcf_top.rst).
* Scan shift through every chain of both levels (the top's own chains 297, 297, 296 and
  297 flops), the four-state reset runs, the isolation structure of the RTL, the 49
  rail_lost mutants (all caught) and the five long bench runs passed.

Not run: make handoff, `signoff run --release`, the top's DRC with the kit's extra rules
(make signoff-top-extra) and the top's whole STIL program on its netlist
(stil-sim-whole).
