Release 1.5: release 1.3's layouts with fill
=============================================

Release 1.5 fills both levels and judges density, the kit's extra rules at the top and
timing with the fill in. The RTL, the netlists, the placement and the routing are those of
release 1.3 (the partition of release 1.2 and the ECO'd top of release 1.3), and releases
1.0 to 1.4 stay buildable. The fill and its keep-outs are set out in "Timing capture
front-end: specification", section Fill and density.

Fill
----

The fill stage runs after each level's final stage (make fill). The router's fill first
draws the metal fill into the routed database with the platform's rules as installed.
On Metal1 to Metal4 those 5 by 2 um shapes, 1 um from any wire, left both levels far
under the kit's density minimums (the first fill of this release, commit fde50a9: the top
at Metal1 27.69%, Metal2 24.00%, Metal3 28.36%, Metal4 28.59%, Activ 34.46%), so the
stage takes that fill out on those four layers and has the router's fill draw them again
with the project's rules (flow/fill_metal_rules.json, from the kit's layout rules,
section Metal(n):filler): shapes of 5 by 5 down to 1 by 1 um, 0.6 um apart and 0.6 um
from other metal. The keep-outs are then taken out of the written DEF, and the stage
checks that this DEF equals the final stage's but for its FILLS section. The database is
written again with the kept fill and the GDS is streamed from it. The kit's fill script
then adds Activ and GatPoly fill computed from a copy of the base layers alone, and the
project's step (scripts/fill_activ.py) adds Activ rectangles of 5 by 5 down to 1 by 2 um
in the room that the kit's 3.4 um squares leave, with the margins that the specification
lists. Counts from the fill stage's reports of the clean checkout's make signoff
(build/LEVEL/filled/fill_metal.log, keepout.rpt, fill_activ.rpt and base_fill.rpt):

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - layer
     - partition, drawn
     - partition, kept
     - top (release 1.5), drawn
     - top, kept
   * - Metal1
     - 23,349
     - 23,349
     - 59,701
     - 53,406
   * - Metal2
     - 35,384
     - 35,384
     - 58,342
     - 43,542
   * - Metal3
     - 30,130
     - 30,130
     - 38,113
     - 24,587
   * - Metal4
     - 30,024
     - 30,024
     - 55,880
     - 36,217
   * - Metal5
     - 27,161
     - 27,161
     - 21,707
     - 19,698
   * - TopMetal1
     - 4,620
     - 4,620
     - 3,923
     - 3,923
   * - TopMetal2
     - 14,592
     - 0 (the top's layer)
     - 41,571
     - 41,571
   * - Activ (kit's and added; merged shapes, area)
     - 1,814 added
     - 3,869, 34,788 um2
     - 4,391 added
     - 11,880, 109,009 um2
   * - GatPoly (kit's)
     - 2,055
     - 14,385 um2
     - 7,489
     - 52,423 um2

At the top the band around the partitions took 20,870 shapes, the 2 um beside the
clock wires and the 1 um beside the 1,467 signal nets routed longer than 500 um
35,423 together. The partition's clock nets take the fill at its own spacing.

The keep-out over each partition's outline for the top's Activ and GatPoly fill first took
the extent of the partition's shapes in the GDS, which stops up to 9.6 um short of its
edge. The top's Activ and GatPoly fill then reached into that ring, inside the
partitions' outlines, and was cut where it met the partition's own fill: in the first fill
of this release the kit drew 160,249 um2 of Activ at the top after 9,128 um2 were cut,
and about 73,700 um2 of it lay in the rings; on the layouts of commit 91afd9a the merge
cut 473 shapes and 29,277 um2. The no-fill marks now take each outline from the DEF and
the partition's abstract (commits 5444228 and 88accc0), as the metal fill's keep-out
always did.

Release 1.2's top and release 1.3's were both filled (make fill-compare). Their Activ and
GatPoly fill is the same, 27,356 shapes on 1/22 and 15,709 shapes on 5/22 with no area apart, so the ECO stays a metal-only change with fill.
Their metal fill differs on 8/22 (1 um2), 10/22 (1,122 um2), 30/22 (7,923 um2), 50/22 (3,041 um2), 67/22 (1,851 um2), where the ECO's wires run. The comparison
fails on a copy with one Activ fill shape moved by 1 um (make fill-compare-planted).

Density
-------

The kit's density deck ran on each level's filled GDS with its minimum-window limits
raised to 100%, so that it reports every 800 um window with its ratio (make -f
tests/density.mk density-table, in make signoff; runs/density_tcf_part.rst and
runs/density_tcf_top.rst, written by scripts/density_table.py from the deck's log and
report). Global figures and least windows:

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - layer
     - rule, global
     - partition
     - top
     - rule, window
     - partition, least
     - top, least
   * - Activ
     - 35 to 55%
     - 36.11%
     - 34.37%
     - 25 to 65%
     - 35.73%
     - 32.59%
   * - GatPoly
     - 15% or more
     - 18.73%
     - 19.06%
     - none
     - -
     - -
   * - Metal1
     - 35 to 60%
     - 41.04%
     - 39.87%
     - 25 to 75%
     - 41.66%
     - 39.84%
   * - Metal2
     - 35 to 60%
     - 33.38%
     - 36.20%
     - 25 to 75%
     - 30.92%
     - 30.15%
   * - Metal3
     - 35 to 60%
     - 36.42%
     - 36.18%
     - 25 to 75%
     - 33.37%
     - 31.13%
   * - Metal4
     - 35 to 60%
     - 41.84%
     - 42.00%
     - 25 to 75%
     - 38.85%
     - 32.82%
   * - Metal5
     - 35 to 60%
     - 39.00%
     - 36.72%
     - 25 to 75%
     - 36.77%
     - 33.09%
   * - TopMetal1
     - 25 to 70%
     - 34.01%
     - 33.24%
     - none
     - -
     - -
   * - TopMetal2
     - 25 to 70%
     - 0.00%
     - 44.81%
     - none
     - -
     - -

No greatest window comes near a maximum. The filled top meets every density rule of the
kit over its die but AFil.g, the global Activ minimum, which it misses by 0.63
point; that rule stands in signoff/pending with its cause. The first fill of this release
(commit fde50a9) left the top at Activ 34.46%, Metal1 27.69%, Metal2 24.00%, Metal3
28.36% and Metal4 28.59%, and under the Metal2 to Metal4 window minimums (least 16.78%,
23.53% and 19.85%): eight rules. Its Activ figure held about 73,700 um2 of the top's
Activ fill drawn inside the partitions' edge rings (above), about 0.9 point of the die;
kept out of them, as now, that fill would have come to about 33.5%.

The partition alone does not meet M2.j (Metal2's global minimum) nor TM2.c (TopMetal2). TopMetal2 over it is the top's layer,
and the global rules are the chip's: the top's run judges them with the partitions in
place, so the partition's configuration leaves the density rules out and its table
stands for it.

Activ at the top: each partition brings 36.11%, and the top's own area (1.5 mm2 of
standard-cell rows and the channels between the partitions) about 27%. The kit's fill
drew 86,573 um2 of Activ there and the project's step 22,436 um2; the rows
leave Activ fill little room between the wells' edges (1 um inside and out), contacts and
poly (1.1 um), and the cells are dense in the strips. Reaching 35% over the die would take
about 49,000 um2 more Activ at the top, or 12,300 um2 more in each partition. Activ
margins at the kit's exact values, tried on the partition, added 8% to the project's
step, some 860 um2; no fill closer than the kit's rules exists. The rule is the chip's
global minimum, to which the chip's own Activ fill around the block adds.

Timing with the fill in
-----------------------

The sign-off's extractor leaves fill out: it extracts the final DEF and the filled DEF
to the same parasitics. Each level was therefore extracted here as sign-off extracts it
(the same extractor, rules and cut resistance), once from the final DEF and once from the
filled DEF with each fill shape taken as a wire of the ground net, which bounds floating
fill from above. From the final DEF this gives sign-off's own netlist and slow SPEF byte
for byte but for the header (make fill-extract-match). Both were timed by the flow's timer
in every sign-off mode at every corner (make fill-timing; runs/fill_timing_tcf_part.txt and
runs/fill_timing_tcf_top_eco.txt, written by scripts/fill_timing.py), and flat with both
levels' netlists and parasitics (make loop with LOOP_SIGNOFF at the two extractions), all
in the clean checkout's make signoff.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - worst over modes and corners
     - setup before
     - setup after
     - hold before
     - hold after
   * - partition
     - +0.156 ns
     - +0.147 ns
     - +0.039 ns
     - +0.065 ns
   * - top by the partitions' views
     - +0.578 ns
     - +0.564 ns
     - +0.042 ns
     - +0.056 ns
   * - both levels flat
     - +0.591 ns
     - +0.526 ns
     - +0.039 ns
     - +0.040 ns

With the fill 0.6 um beside every wire, the top lost 131 ps of setup in bank_off at the
slow corner (and 104 ps in scan_shift), over its budget of 100 ps: the timebase's
cap_time broadcast to the partitions, long nets driven by single-strength buffers and
inverters (0.17 to 0.32 pF at slews of 0.7 to 1.1 ns), took fill on both sides. Keeping
the fill 1 um off on their own layer, for every signal net routed longer than 500 um
(1,467 nets), brought the loss to 85 ps and cost 35,000 um2 of the top's Metal2 fill and
101,000 um2 of its Metal3; keeping it 1.5 um off, 79 ps; keeping the fill above and below
such nets off as well, 30 ps, but at 280,000 um2 of Metal2 and 400,000 um2 of Metal4,
which took both under their minimums. Those trials were timed the same way on the layouts
of commit 91afd9a. The fill took at most 9 ps of setup in any mode and corner at the partition (budget 50 ps) and 85 ps at the top by the views (budget 100 ps), 132 ps flat, and no hold anywhere: hold slack grows, since the data paths slow and the clock nets keep the fill at a distance.

Flat, the worst setup fell by 65 ps in func (+0.591 to +0.526 ns), 79 ps in bank_off and
132 ps in scan_shift (+20.097 to +19.965 ns) at the slow corner. The scan_shift figure is
over the 100 ps that the specification gives the top, on paths with 20 ns of slack; the
budget was checked by the views, and the flat loss in scan_shift is listed as a miss.

Sign-off
--------

make signoff was started on a clean checkout of commit 5d8fe9f with an empty build folder
at the pinned thread counts, and was still running when this release was handed in, at
the filled levels' sign-off runs. By then 41 of its steps had passed and none had
failed: both levels and the ECO built to GDS, the fill of the partition, of release
1.2's top and of release 1.3's top, the base layers' fill comparison and its planted
failure, the sign-off runs of tcf_part (SIGNOFF PASS), tcf_top (release 1.2) and
tcf_top_eco (release 1.3), flat timing, the timing with the fill in at both levels and
flat, the extraction match and the planted budget failure, and the other checks listed in
its log up to the stuck-at figures. Both density tables (above) were written by it.
Its run of the filled partition (signoff/tcf_part_filled.toml) ended::

    SIGNOFF PASS tcf_part_filled: 30 passed; not applicable: lock, frozen, levels, faults

with the kit's extra rules (drc 3 of 3 items in 1,821 s), lvs 10 of 10, antenna 1 of 1,
static drop 2 of 2, setup +0.156 ns and hold +0.039 ns. Its run of the filled top
(signoff/tcf_top_filled.toml, decks.density on) ended::

    SIGNOFF OPEN tcf_top_filled (not signed off): 31 passed; open: drc; not applicable: lock, faults

with drc 3 of 4 items, the open one AFil.g on the pending list (the density deck's global
Activ 34.37%), frozen 7 of 7, lvs 10 of 10, antenna 1 of 1, static drop 3 of 3, setup
+0.580 ns and hold +0.042 ns by the partitions' views. make signoff's remaining steps had
not ended when this record was written.
A trial run of the partition on commit 91afd9a, on the same partition GDS byte for byte
(sha256 61bb7dec), had also ended SIGNOFF PASS.

The kit's extra rules
---------------------

make signoff-top-extra (the filled top's whole run with the kit's extra rules, --record,
patience 6) was started on two fills of this release and stopped both times when the
layout changed; it has not run on the final fill and is not recorded in
runs/signoff.csv. What it showed:

* On the first fill (commit fde50a9), the main decks (front, back, wells), the density
  deck and the extra decks extra1, extra2, extra3 and extra5 ended with no marker but the
  density rules. extra0 (the AFil, Act, Cnt, CntB, EXTB and GFil rules) and extra4 (the
  latch-up rules LU.c and LU.c1) each ran on one thread, and had not ended after 2 hours
  45 minutes in the run of the previous record and after 100 minutes in this session's.
* On the dense fill of commit 91afd9a, whose top Activ fill still reached into the
  partitions' edge rings, the main decks, the density deck (no marker: every density
  rule met, Activ 35.34%) and extra1, extra2, extra3 and extra5 ended with no marker;
  extra0 and extra4 had not ended after 40 minutes.

The partition's whole run with the extra rules passed on the final fill (tcf_part_filled,
drc 3 of 3 items, above). The top's run needs a session of its own of over three hours.

M4.d (least Metal4 area 0.144 um2) is in extra5, which ended with no marker on both fills
of the top that it ran on (above), so the six M4.d markers of the run on commit e8cfd14's layout do not
come back. Their cause, from that run's record (runs/tcf_top_final.rst): each was a 0.2 by
0.665 um Metal4 polygon inside a partition's layout which merges with a Via4 enclosure
into 0.1449 um2 in the top's GDS, and the enclosure was missing from the sign-off's own
copy of the layout at that time; in the sign-off's copy of release 1.3's top no merged
Metal4 polygon is under 0.144 um2 (measured on drc/checked.gds with KLayout for that
trace, not re-run for this record).

The top's STIL program on its final netlist
-------------------------------------------

The top's STIL program of release 1.4, applied cycle by cycle to release 1.3's final
netlist with the partition's in its four places (make -f tests/stil.mk stil-sim-whole, run
on the build of release 1.4's clean checkout, whose netlists release 1.5 keeps), passed
on the whole set::

    PASS stil-sim tcf_top: 12378896 cycles, 208136771 strobes compared on tcf_top.v (6083 s)

Release 1.4's listed misses stand: the 98% aim of stuck-at test coverage is missed at
both levels (94.56% flat, 94.17% at the partition alone), the SRAMs' arrays are untested
since the block has no memory BIST, and there is no transition-fault test.

What was not run or not met
---------------------------

* The filled top misses the kit's global Activ minimum (34.37% against 35%), on the
  pending list with its cause, so tcf_top_filled ends SIGNOFF OPEN and not PASS. Every
  other density rule of the kit holds over the top's die.
* The partition alone misses M2.j and TM2.c in its density table; its sign-off run leaves
  the density rules out, since TopMetal2 over it is the top's and the global rules are
  the chip's, and the top's run judges them over the die.
* The top's run with the kit's extra rules has not run on the final fill; extra0 and
  extra4 did not end within the time given on the earlier fills.
* The sign-off's extractor leaves fill out; the timing with fill is the project's own
  extraction with the fill as ground. Flat, the fill takes 132 ps of setup in scan_shift
  at the slow corner, over the top's budget of 100 ps (with 20 ns of slack left).
* make signoff on the final commit had not ended at hand-in (its filled levels' runs had:
  PASS and OPEN on AFil.g), and make handoff was not run on this fill.
* The stuck-at aim of 98% is missed at both levels, the SRAMs' arrays are untested (no
  memory BIST), and there is no transition-fault test, as in release 1.4.
