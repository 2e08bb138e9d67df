Runs
====

One row for each run that decided something. Slack is the flow's own report at
the slow corner (hold at the fast corner once clocks are built), unless the row
says sign-off. Placement rows use ideal clocks. Cells count the placed or routed
instances without fill; utilization is standard-cell area over the core less the
banks (partition) or over the fenced regions (top). The records beside this file
give the paths, causes and fixes. signoff.csv holds the sign-off figures of the
partition, the top of release 1.2 (tcf_top) and the ECO'd top of release 1.3
(tcf_top_eco) as the sign-off command wrote them with ``--record``, last in the whole
runs (SIGNOFF PASS) on the layouts of releases 1.2 and 1.3 (release_1_2.rst,
release_1_3.rst). correlation.rst compares the flow, the views and flat timing with
sign-off for both releases. spares_tcf_top_eco.rst counts the top's spares that
release 1.3 leaves free beside those of release 1.2, and tcf_top_eco_spares.rst
describes the pictures of the spares and the ECO's nets on release 1.3's top.
release_1_4.rst records the stuck-at test of release 1.3's netlists (release 1.4):
the pattern generation at both levels, the shortfall against the aim and the checks of
the figures. test_tcf_part.rst and test_tcf_top.rst are the test reports of that run,
written by scripts/test_report.py, and test_program.rst records the STIL programs'
read-back, second reading and netlist runs. release_1_5.rst records the fill of release
1.3's layouts, release_1_6.rst the mends of four port defects and both levels laid out
again, release_1_7.rst the drain after a stall in the band of 1,572,864 to 2,097,152 cycles and
both levels laid out again, and release_1_8.rst the exact old events after a mark, the
mark that follows the wait, and both levels laid out again, and release_1_9.rst the top
laid out again with its TopMetal2 straps 5 um apart (the kit's rule TM2.bR), whose whole
runs now hold the rows of tcf_part, tcf_top, tcf_part_filled and tcf_top_filled in
signoff.csv; the rows of tcf_top_eco are release 1.3's.

.. list-table::
   :header-rows: 1
   :widths: 8 9 12 10 9 10 9 8 16 9

   * - level
     - commit
     - stage reached
     - setup WNS
     - setup TNS
     - hold WNS
     - overflow
     - DRC
     - cells, utilization
     - record
   * - tcf_part
     - a921373
     - placement
     - +0.828 ns
     - 0
     - -0.471 ns (ideal)
     - not run
     - not run
     - 23,167, 51.2%
     - tcf_part_place
   * - tcf_top
     - 3bab8e8
     - placement on a stand-in partition view
     - -6.47 ns
     - -619.8 ns
     - not run
     - not run
     - not run
     - 8,853, 28.5% of the strip
     - tcf_top_place
   * - tcf_top
     - c759ae8
     - placement, fences
     - -2.976 ns
     - -107.9 ns
     - not run
     - not run
     - not run
     - 10,937, 55.9% to 60.0%
     - tcf_top_place
   * - tcf_top
     - 86f28d9
     - placement, merge fenced
     - +0.317 ns
     - 0
     - not run
     - not run
     - not run
     - 58% of the fences
     - tcf_top_place
   * - tcf_part
     - ab4b95e
     - GDS
     - +0.713 ns (sign-off +0.761)
     - 0
     - +0.093 ns (sign-off +0.088)
     - 0
     - 0 router, 0 deck
     - 24,832, 53.9%
     - tcf_part_route
   * - tcf_part
     - bb4d332
     - GDS, widened, new head budgets
     - +0.043 ns
     - 0
     - +0.053 ns
     - 0
     - 0 router
     - see tcf_part_route
     - tcf_part_route
   * - tcf_part
     - 03e1377
     - GDS, head registers counted as held, budgets 1.3 and 6.7 ns
     - +0.062 ns (sign-off +0.115)
     - 0
     - +0.043 ns (sign-off +0.042)
     - 0
     - 0 router
     - 25,120, 53.7%
     - tcf_part_signoff
   * - tcf_top
     - 190177e
     - placement on the rebuilt partition views
     - +0.338 ns (flat +0.325)
     - 0
     - +0.167 ns flat (ideal clocks)
     - not run
     - not run
     - 10,564, 59.8% of the fences
     - tcf_top_place
   * - tcf_top
     - 190177e (run C of the record)
     - detailed routing, not closed
     - -1.387 ns at global route
     - not recorded
     - -0.517 ns fast at global route
     - 1,755 gcell edges short
     - 5,392 router violations
     - 14,281 after global route
     - tcf_top_route
   * - tcf_top
     - ab38566
     - global route, 40-row north strip
     - -0.834 ns at global route
     - not recorded
     - +0.281 ns slow at global route
     - about 31 tracks on 30 gcell edges
     - not run
     - not counted
     - tcf_top_route
   * - tcf_part
     - 0e99a6f
     - whole sign-off run, SIGNOFF PASS (layout of 03e1377)
     - sign-off +0.115 ns
     - 0
     - sign-off +0.042 ns
     - 0
     - 0 router, 0 deck (extra rules)
     - 25,120, 53.7%
     - tcf_part_signoff
   * - tcf_top
     - 51df736
     - global route with the clock trunk, 44-row strip
     - +0.071 ns at global route
     - 0
     - +0.093 ns fast at global route
     - none short (1 edge over its adjusted capacity)
     - 0 router
     - 57.4% of the fences
     - tcf_top_final
   * - tcf_top
     - e8cfd14
     - GDS, reset trunk, supply bridges; whole sign-off run, SIGNOFF PASS
     - sign-off +0.143 ns (flow +0.603, flat +0.548)
     - 0
     - sign-off +0.162 ns (flow +0.137 fast, flat +0.036)
     - none short
     - 0 router
     - 57.5% of the fences
     - tcf_top_final
   * - tcf_part
     - dd1b950
     - GDS on the derived outline, 1,689.12 by 933.66 um
     - +0.089 ns
     - 0
     - +0.072 ns
     - none short
     - 0 router
     - 51.5% placed
     - tcf_top_outline
   * - tcf_top
     - dd1b950
     - GDS on the derived outline, 6,842.88 by 1,140.48 um
     - -0.014 ns (register write bus)
     - -0.014 ns
     - +0.125 ns
     - none short
     - 0 router
     - 54.5% of the fences
     - tcf_top_outline
   * - tcf_top
     - (trial)
     - GDS, Metal5 capacitance of 0.172 fF/um in repair
     - flow +0.494 ns, sign-off -0.629 ns
     - sign-off 25 ends
     - +0.077 ns
     - none short
     - 0 router
     - 55.0% of the fences
     - tcf_top_outline
   * - tcf_part
     - 98d76a7
     - whole sign-off run, SIGNOFF PASS (derived outline)
     - sign-off +0.107 ns (flow +0.036)
     - 0
     - sign-off +0.045 ns
     - none short
     - 0 router, 0 deck (extra rules)
     - 18,913 synthesized, 51.5% placed
     - tcf_top_outline
   * - tcf_top
     - 98d76a7
     - whole sign-off run, SIGNOFF PASS (derived outline, north edge taps)
     - sign-off +0.489 ns (flow +0.571, flat +0.205)
     - 0
     - sign-off +0.143 ns (flow +0.101, flat +0.017)
     - none short
     - 0 router, 0 deck
     - 7,703 synthesized, 54.9% of the fences
     - tcf_top_outline
   * - tcf_top
     - (trials)
     - GDS with 0.2 ns of hold margin at the AXI outputs, capacitance margin 25% / 30%
     - sign-off -0.921 ns / +0.207 ns (flat -0.110 ns)
     - sign-off 4 ends / 0
     - sign-off +0.140 ns (30%)
     - none short
     - 0 router
     - not counted
     - tcf_top_outline
   * - both
     - f6d48c2, 066271e
     - make signoff from a clean checkout, then --release at both levels (release 1.0 at
       066271e)
     - sign-off +0.107 ns (partition), +0.489 ns (top), flat +0.205
     - 0
     - sign-off +0.045 ns (partition), +0.143 ns (top), flat +0.017
     - none short
     - 0 router, 0 deck
     - as at 98d76a7
     - release
   * - both
     - a306093
     - GDS with parasitics fitted to sign-off's extraction, the antenna margin, the
       top's margins at 0.1 ns and 10%; whole sign-off runs with ``--record``, SIGNOFF
       PASS
     - sign-off +0.151 ns (partition, flow +0.142), +0.149 ns (top, flow +0.074), flat
       +0.265
     - 0
     - sign-off +0.072 ns (partition, flow +0.074), +0.094 ns (top, flow +0.098), flat
       +0.072
     - none short
     - 0 router, 0 deck
     - 25,524 and 13,614 placed; 51.4% and 55.0%
     - release_1_1
   * - both
     - 84b63aa
     - make signoff from a clean checkout, 20 steps passed, then --release at both
       levels (release 1.1)
     - as at a306093
     - 0
     - as at a306093
     - none short
     - 0 router, 0 deck
     - as at a306093
     - release_1_1
   * - both
     - 680fb43 and after
     - spare cells at both levels, the top synthesized against the partitions' budgets,
       the partition's route patch; whole sign-off runs with ``--record``, SIGNOFF PASS
       (release 1.2)
     - sign-off +0.156 ns (partition, flow +0.149), +0.578 ns (top, flow +0.525), flat
       +0.589
     - 0
     - sign-off +0.039 ns (partition, flow +0.041), +0.041 ns (top, flow +0.049), flat
       +0.039
     - none short
     - 0 router, 0 deck
     - 25,471 and 14,055 placed; 51.9% and 54.8%
     - release_1_2
   * - tcf_top
     - 680fb43 and after
     - metal-only ECO on release 1.2's top, [frozen] kept; whole sign-off run with
       ``--record``, SIGNOFF PASS (release 1.3)
     - sign-off +0.580 ns (flow +0.529), flat +0.591
     - 0
     - sign-off +0.042 ns (flow +0.050), flat +0.039
     - none short
     - 0 router, 0 deck
     - 14,055 placed, no cell added, removed or moved
     - release_1_3, eco_tcf_top
   * - both
     - 262579e
     - make signoff from a clean checkout, 34 steps passed, then --release for tcf_part,
       tcf_top and tcf_top_eco (releases 1.2 and 1.3)
     - as at 680fb43
     - 0
     - as at 680fb43
     - none short
     - 0 router, 0 deck
     - as at 680fb43
     - release_1_3
   * - both
     - 24b35ac to 1d4f296
     - release 1.7: old marks after a long stall, both levels laid out again; whole
       sign-off runs with ``--record``, SIGNOFF PASS at both levels
     - sign-off +0.255 ns (partition, flow +0.242), +0.719 ns (top, flow +0.625), flat
       +0.718
     - 0
     - sign-off +0.070 ns (partition, flow +0.073), +0.074 ns (top, flow +0.079), flat
       +0.070
     - none short
     - 0 router, 0 deck
     - 26,774 and 13,758 placed; 53.3% and 55.0%
     - release_1_7
   * - both
     - 0e94322 to 99e1e84
     - release 1.8: exact old events and a mark that follows the wait, both levels laid
       out again; whole sign-off runs with ``--record``, SIGNOFF PASS at both levels
     - sign-off +0.274 ns (partition, flow +0.269), +0.787 ns (top, flow +0.740), flat
       +0.656
     - 0
     - sign-off +0.045 ns (partition, flow +0.050), +0.095 ns (top, flow +0.082), flat
       +0.045
     - none short
     - 0 router, 0 deck
     - 27,576 and 14,204 placed; 52.8% and 55.2%
     - release_1_8
   * - top
     - 21987ec to 7086213
     - release 1.9: TopMetal2 straps of a pair 5 um apart, repeaters held in a far fence
       moved back beside their nets; whole sign-off runs with ``--record``, SIGNOFF PASS
       at both levels
     - sign-off +0.837 ns (top, flow +0.840), flat +0.656; the first layout with the new
       grid, before the repeaters' step: flow -0.600
     - 0
     - sign-off +0.078 ns (top, flow +0.084), flat +0.045
     - none short
     - 0 router, 0 deck, 0 own deck
     - 14,153 placed; 55.2%
     - release_1_9
