Re-floorplan to the derived outline
===================================

The first routed die (commit e8cfd14) was 7,047.36 by 1,174.56 um, while the row of
partitions was 6,582 um wide: the partition's aspect had been set for strips of 32 and
6 rows, and the strips grew to 44 and 8 for global routing. The aspect is now derived
with the strips as routed (specification, section Floorplan), the supply taps of all
three rails reach the north edge, and both levels were built again from their sources
and signed off. The layouts are those of commit 98d76a7; the later commits up to
f8ca7fe change checks, constraints' comments and documents, and rebuild the same DEF
files.

The routed partition and top of commit 98d76a7, as make final draws them:

.. image:: tcf_part_final.png

.. image:: tcf_top_final.png

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - first routed outline (partition 03e1377, top e8cfd14)
     - derived outline (98d76a7)
   * - die
     - 7,047.36 by 1,174.56 um, 8.278 mm2
     - 6,842.88 by 1,140.48 um, 7.804 mm2 (goal 7.9)
   * - partition
     - 1,630.56 by 967.68 um, 1,577,860 um2
     - 1,689.12 by 933.66 um, 1,577,064 um2 (goal 1.6)
   * - empty at each end of the row
     - about 233 um
     - 13.44 and 13.92 um (the 5 um margin and rounding)
   * - partition utilization, placed
     - 51.4%
     - 51.5%
   * - top utilization over its fences, placed
     - 57.5% (fences sized for 54%)
     - 54.9% (sized for 56% after a 10% allowance)
   * - partition sign-off, setup / hold
     - +0.115 / +0.042 ns
     - +0.107 / +0.045 ns
   * - top sign-off, setup / hold
     - +0.143 / +0.162 ns
     - +0.489 / +0.143 ns
   * - merge loop, flat
     - +0.715 ns (the flow's parasitics)
     - +0.409 ns (sign-off's parasitics); +0.650 ns with the flow's
   * - flat timing, worst setup / hold over three modes and corners
     - +0.548 / +0.036 ns (the flow's parasitics)
     - +0.205 / +0.017 ns (sign-off's parasitics)
   * - static drop at the top, VDD / VSS / VDD_UP
     - 0.67 / 0.70 / 0.28%
     - 0.73 / 0.61 / 0.41% (top's share 1.0%)
   * - static drop in the partition, VDD / VSS
     - 0.030 / 0.016%
     - 0.019 / 0.021% (its share 0.6%)
   * - drop along the partitions' pins (partition-ir)
     - 0.0067%
     - 0.0038%
   * - wire length, partition / top
     - 1.596 / 2.175 m
     - 1.627 / 2.167 m
   * - power, partition / top
     - 35.72 / 154.1 mW
     - 35.77 / 154.1 mW
   * - cells, synthesized, partition / top
     - 18,913 / 7,751
     - 18,913 / 7,703
   * - strict antenna deck on the top's GDS
     - not run
     - no marker; worst ratio 199.94 of 200

The drop figures are sign-off's, at the workload's peak with the partitions' own power.
On VDD_UP the drop rose from 0.28 to 0.41%, since the rail is now fed only at its north
edge strap and reaches the bank through the feeders and the partitions' pins, where
before its taps stood on a strap over the bank. The worst drops of VDD and VSS lie in
u_part0 (858, 501 um), as the top's analysis draws each partition's current at one node.

Steps
-----

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - run
     - what it showed, and the change it led to
   * - derived outline, first top
     - the partition (1,689.12 by 933.66 um) routed with no violation and the top on it
       with no violation, but the flow's final timing missed one path by 0.014 ns: the
       register write bus from u_axi.write_data[29] to u_slice3, 5 mm of Metal5 driven by
       a chain of nine sg13g2_inv_1 and inv_2, lost 0.49 ns between global and detailed
       routing.
   * - Metal5 capacitance of the top's long wires
     - the extraction gave a median of 0.172 fF/um on 479 long Metal5 nets against the
       kit estimate's 0.086, so the top's repair took the median. The flow then closed
       (+0.494 ns), but sign-off read -0.629 ns on the same bus with slews of 3 ns, and
       the clock trunk's Metal5 nets, spaced by their rule, extract at 0.09 fF/um, so
       hold repair worked on false figures. The change was taken back.
   * - sample input budget, then the top again
     - the partition's sample input delay became 4.0 ns (design review F5); the top on
       the new views closed in the flow (+0.571 ns, hold +0.101 ns) and at sign-off
       (+0.489 ns, hold +0.143 ns).
   * - isolation of the final netlist
     - the check on the final netlist of commit e8cfd14 found hold buffers between the
       outputs hd_wm[19] of u_part2 and hd_wm[0] of u_part3 and their clamps, on VDD with
       their inputs floating while the bank is off. The nets from the bank's outputs to
       their clamps are now held during repair, and the check fails on any cell there.
   * - north edge taps
     - the first north edge straps left the VSS and VDD_UP taps 23.5 and 40.5 um inside
       the edge, behind the VDD strap on the same top layer (design review F1). Each tap
       is now a stub to the die's edge, with gaps in the straps north of it.
   * - flat timing with sign-off's parasitics
     - the flow's extraction keeps a tenth of the technology's via resistance and no
       corner factor; with sign-off's netlists and SPEF, flat setup fell from +0.487 to
       +0.205 ns and three AXI outputs read 0.022 ns short of hold in scan_shift at the
       fast corner. There the flat mean clock arrival counted the partitions' registers
       too, 0.17 ns later than the top's own; the top's port budgets count from its own
       registers, as sign-off takes them (1.343 ns at the fast corner in scan_shift), and
       flat timing now does the same. Two trial tops with 0.2 ns of hold margin at the
       AXI outputs and capacitance margins of 25% and 30% failed sign-off's setup
       (-0.921 ns) and flat setup (-0.110 ns in the merge loop) respectively, so the
       layout stayed as it was.

Sign-off
--------

``signoff run signoff/tcf_part.toml --record -j 8`` on the layout of commit 98d76a7
took 52 minutes, the kit's extra DRC rules included::

    SIGNOFF PASS tcf_part: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    figures: synth_cells=18913 die_area_um2=1.5771e+06 power_mw=35.766 setup_slack_ns=0.10671 hold_slack_ns=0.044929

``signoff run signoff/tcf_top.toml --record -j 8`` on the same layout, after the
partition's run, took 23 minutes::

    SIGNOFF PASS tcf_top: 31 passed; not applicable: frozen, faults, record
    figures: synth_cells=7703 die_area_um2=7.8042e+06 power_mw=154.13 setup_slack_ns=0.48934 hold_slack_ns=0.14255

The drop analysis fed each rail at its five stubs, 3 um inside the north edge
(signoff/tcf_top.sources.toml, which the floorplan writes and sign-off holds to the
built copy). Both runs were made with the bench before the release latency check; its
mutation figures are those of make signoff.

Supply drop
-----------

Static drop at the peak workload over the queue-fill window (sign-off's power
analysis, 35.8 mW a partition and 154.1 mW in all), and at 1.25 times it, which is
linear in the current. The limit is 2% of each rail at 1.25 times the peak, shared as
0.6% for the partition and 1.0% for the top at the peak (specification, section IR
drop).

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 42

   * - level, rail
     - at peak
     - at 1.25 times
     - share at peak
     - worst place
   * - tcf_part VDD
     - 0.019%
     - 0.023%
     - 0.6%
     - clkbuf_leaf_64_clk (684, 658 um)
   * - tcf_part VSS
     - 0.021%
     - 0.026%
     - 0.6%
     - clkbuf_leaf_67_clk (631, 283 um)
   * - tcf_top VDD
     - 0.730%
     - 0.912%
     - 1.0%
     - u_part0's node (858, 501 um)
   * - tcf_top VSS
     - 0.609%
     - 0.761%
     - 1.0%
     - u_part0's node (858, 501 um)
   * - tcf_top VDD_UP
     - 0.406%
     - 0.507%
     - 1.0%
     - u_part2's node (4,276, 501 um)
   * - partitions' pins (partition-ir)
     - 0.0038%
     - 0.0048%
     -
     - u_part0 VDD

In all, VDD drops 0.753% at the peak (0.94% at 1.25 times) against the 2%. The maps
below are drawn by scripts/drop_map.py (make -f tests/tests.mk drop-map) from sign-off's
voltage reports of this run, each cell and each partition's node at its own place, blue
at no drop and red at the worst (8.76 mV on VDD, 7.31 mV on VSS): the partitions appear
as single points, and the south strip, fed from the north edge through the channels,
lies nearest the worst.

.. image:: tcf_top_drop_VDD.png

.. image:: tcf_top_drop_VSS.png

Antennas across the partitions' edges
-------------------------------------

The stricter copy of the kit's antenna deck that 'signoff help closing' gives
(ihp-sg13g2) ran on the top's GDS of commit 98d76a7 in 29 minutes and reported no
marker in any category. A copy of it with the metal ratio's limit set to 50 and the via
ratio's to 10 listed 2,731 gate groups above 50: the worst cumulative ratio from Metal1
to TopMetal2 is 199.94, at a gate in the north strip (3,635, 1,045 um); inside the
partitions the worst is 195.8, in the south strip 124.3; 215 groups lie above 150 and
none at 200. No via ratio reached 10 against the limit of 20. The same deck on the GDS
of commit e8cfd14 had reported no marker either.

Not run or not checked
----------------------

- Metal density: neither level's DRC checked it.
- The top's DRC leaves out the kit's extra rules (decks.extra_rules = false), which the
  partition's run includes.
- The partition's views are written from the flow's extraction, with its light vias;
  the top's sign-off times the partitions by these views, and only flat timing uses
  sign-off's parasitics inside the partitions.
