Release 1.2: spare cells in the base layers
============================================

Release 1.2 adds spare cells to the base layers of both levels and re-closes them, with
the outline, floorplan, constraints and RTL of release 1.1. It also mends the cause of
the top's rebuild-to-rebuild spread in setup slack. The spare-cell plan is in the
specification (section Spare cells), and the tables of the spares are
runs/spares_tcf_part.rst and runs/spares_tcf_top.rst.

Spares
------

The spares stage runs at the end of global placement, ahead of the scan stitch
(flow/scripts/spares.tcl, sites in flow/LEVEL/spare_sites.tcl). Its log at each level:

::

   tcf_part  [INFO FLW-0083] 18 spare clusters, 288 cells, 36 flops
   tcf_top   [INFO FLW-0083] 31 spare clusters, 472 cells, 46 flops

The first top build placed its clusters in the north strip's middle rows, inside the
units' fences, and the floorplan check read 56.5% over the fences, above the 56% that
the release holds. The clusters now stand in the band of repeater rows above the
fences, which no fence covers, and the check reads 54.8%. The first top build also left
224 cells more than 220 um from a cluster, in the south strip's sample windows and the
scan port windows; eight clusters of gates alone there brought the farthest to 230 um,
a repair buffer at the east end of the pin band.

Spare flops join the scan chains. The stitch now takes a list of patterns that no chain
may end on, and spare_* is one of them, because a chain must end on a flop whose reset
value is 0. The partition's chains did not end on one anyway; at the top two chains had
their last flop moved (FLW-0048).

Why the top's setup slack moved between rebuilds
-----------------------------------------------

In release 1.1 the top's sign-off setup slack moved between +0.14 and +0.63 ns across
rebuilds whose partition timing was the same. With the spares in, three top builds of
the same flow were compared. A and B differ only in the partition's views (release 1.2's
and release 1.1's), and C is A's synthesized netlist laid out with release 1.1's views.

.. list-table::
   :header-rows: 1

   * - build
     - netlist from
     - views in layout
     - placement WNS
     - final setup, func slow (flow)
   * - A
     - release 1.2's view
     - release 1.2's
     - +0.020 ns
     - +0.525 ns
   * - B
     - release 1.1's view
     - release 1.1's
     - -0.879 ns
     - +0.077 ns
   * - C
     - release 1.2's view
     - release 1.1's
     - -0.236 ns
     - +0.543 ns

The builds part at synthesis. B's netlist equals release 1.1's byte for byte, so
synthesis repeats exactly, and A's has 7,779 cells against B's 7,730 with only 3,060 of
the same names on the same cell. C's placement differs from A's (median displacement
59 um), yet its final slack is within 18 ps of A's, while B's is 466 ps lower: the
netlist decides, not the views that the layout reads. The worst paths end at the merge's
output register, u_part3 to u_merge.evt_valid in B and u_part1 to u_merge.evt_valid in A.

Synthesis read the partition's slow view, which carries the layout's clock insertion
delay (max_clock_tree_path, about 1.47 ns) and arcs that move by tens of picoseconds
with each partition layout. Synthesis times with ideal clocks, so the merge loop
(partition head outputs, the merge's compare chain, hd_pop back) looked about 1.4 ns
tighter than the layout makes it, where the tree clocks the partitions early by the
same amount. Its most critical endpoint was u_part2/hd_pop at +0.010 ns, and the
mapping of the compare chain changed with every small change of those arcs.

The cause was in the flow, and it is mended there: the top now synthesizes against a
model of the partition written from its port budgets (scripts/budget_liberty.py, made
in the top's build as synth_model/tcf_part_budget.lib). Setup is the period less the
input budget, clock to output the period less the output budget, the clock pin has no
insertion delay, capacitances and limits are fixed, and the scan ports, timed only in
shift at 40 ns, are left untimed. Models written from release 1.1's and release 1.2's
views synthesize to the same netlist, byte for byte. The synthesis report now has the
partitions' rst_n as its worst endpoints (-0.64 ns, the reset's 685-load net that the
layout's reset trunk drives), the sample inputs next (+0.09 ns), and no merge loop
endpoint among its ten worst. The top built this way closes at +0.525 ns setup and
+0.049 ns hold in the flow's final timing.

The top's netlist changed with the model (7,603 synthesized cells against 7,779), so the
top was laid out again. Sign-off's setup slack of the top rose from +0.149 ns (release
1.1) to +0.578 ns, and the merge loop timed flat from +0.265 to +0.819 ns.

A sign-off routing fault
------------------------

The first whole run of the partition failed one item:

::

   FAIL  routing      5 of 6 items passed, 367 s
         fail rules/Metal_Spacing/Metal2: 1 in .../routing/violations.txt: _01041_ at 772.655 643.995 um

It is a notch of 0.1 um inside net _01041_, between the Metal2 enclosure of the Via1 at
a pin of _15069_ and the net's own wire beside it, which the router's checker passes.
Routing the net again alone, and again with every net of its three cells, gave the same
shape, since the pin's way in decides it. The partition's route stage now ends with
flow/tcf_part/route_patch.tcl, which fills the notch with the net's own Metal2 (a
rectangle of 0.1 by 0.515 um) and stops the build if the net or its wire is not where
it was found; with the point moved by 10 um it stopped with FLW-0086. OpenROAD's checker,
run as sign-off runs it on a 70 um box round the place, read one marker before the patch
and none after, and the next whole run passed.

Sign-off and checks
-------------------

Whole sign-off runs with ``--record`` on the layouts of this release, before the release
commit's clean rebuild:

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - setup / hold (ns)
     - power
     - static drop at peak
   * - tcf_part
     - SIGNOFF PASS, 30 checks
     - +0.156 / +0.039 (flow +0.149 / +0.041)
     - 36.26 mW
     - 0.017% VDD, 0.017% VSS
   * - tcf_top
     - SIGNOFF PASS, 31 checks
     - +0.578 / +0.041 by the views (flow +0.525 / +0.049)
     - 157.0 mW
     - 0.74% VDD, 0.62% VSS, 0.41% VDD_UP

Own checks on the same layouts: both levels timed flat in every mode and corner, setup
+0.589 ns and hold +0.039 ns; the drop along the partitions' pins 0.0073%; the four-state
run with the upper bank unknown, 3,649 events checked; the scan flush of all 20 chains;
the isolation structure of the final netlists; the strict antenna deck, worst 159.63 of
200 (79.8%) in the partition and 158.29 in the top's own wiring. The floorplan check
reads 51.9% at the partition and 54.8% over the top's fences.
