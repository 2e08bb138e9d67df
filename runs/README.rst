Runs
====

One row for each run that decided something. Slack is the flow's own report at
the slow corner (hold at the fast corner once clocks are built), unless the row
says sign-off. Placement rows use ideal clocks. Cells count the placed or routed
instances without fill; utilization is standard-cell area over the core less the
banks (partition) or over the fenced regions (top). The records beside this file
give the paths, causes and fixes. signoff.csv holds the sign-off figures of the
partition as the sign-off command wrote them with ``--record`` (logic, timing,
layout and LVS groups on the layout of commit 03e1377), since rewritten by
the partition's whole run (SIGNOFF PASS) and the top's whole run with
``--record``.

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
