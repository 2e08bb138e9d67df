Sign-off of the partition
=========================

The routed partition of commit 03e1377 (head registers counted as held,
head outputs 1.3 ns and hd_pop 6.7 ns) was built with ``make final views
LEVEL=tcf_part`` into a build folder of its own, and the sign-off command ran
on it with ``--only logic,timing,layout,lvs``, through a copy of
signoff/tcf_part.toml whose ``[files]`` named that folder. The function group
(design, bench, coverage, mutants) ran in CI's steps on the same commit's
sources; gate simulation, DRC and the record ran separately, as below.

Whole run
---------

``signoff run signoff/tcf_part.toml --record -j 6`` then ran every check at once
on the same layout (the RTL of commit 0c4cb52, whose only change since 03e1377
is in the top's sequencer), in 58 minutes, and wrote runs/signoff.csv. Its
verdict, as printed::

    PASS lock, design, size, structure, placement, crossings, antenna, grid,
         equiv, parasitics, electrical, slack, corners, macros, exceptions,
         constrained, clocks, sdc, bench, routing, rtl, coverage, lvs, power,
         ir, gatesim, mutants, drc
    N/A  frozen, rebuilt, levels, goals, faults, record (16 figures written)
    SIGNOFF PASS tcf_part: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
    figures: synth_cells=18913 power_mw=35.724 setup_slack_ns=0.11514 hold_slack_ns=0.041813

The runs by groups that led to it follow.

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - size, structure, crossings, equiv, rtl
     - pass (18,913 cells synthesized; equivalence and RTL match with scan_en at 0)
   * - placement, macros, grid, routing, antenna, lvs
     - pass (wire 1.60 m, no router violation)
   * - slack, all modes and corners
     - pass: setup +0.115 ns (hd_pop to hd_data, slow), hold +0.042 ns
   * - clocks
     - pass: latency 1.42 ns, skew 145 ps, port skew 76 ps, slew 57 ps
   * - electrical, sdc, constrained, exceptions, corners, parasitics
     - pass
   * - power
     - 35.7 mW over the queue-fill window (646 to 4,846 ns of the workload), 20.5 mW of it in the SRAMs
   * - ir
     - pass: VDD 0.030%, VSS 0.016% against the partition's 0.6%, fed over its TopMetal1 pins
   * - bench, coverage, mutants
     - pass (CI steps): mutants 27 of 30 and 18 of 20, coverage 100% of lines and branches
   * - gatesim
     - failed at first: every run but bank_cycle stopped at cycle 12 with a read response that the bench did not ask for (below); with the bench of commit ee92820 all 24 runs pass on the synthesized and final netlists (``--only gatesim``)
   * - drc
     - pass, the kit's deck with its extra rules, in 54 minutes (``--only drc``); the SRAMs are black boxes to it and metal density was not checked
   * - record
     - runs/signoff.csv, written by the whole run above

The IR figure feeds each rail over all its TopMetal1 pin shapes, as if they
were ideal. The drop from the top's TopMetal2 taps down to those pins is the
top's share and is judged at the top.

Gate simulation
---------------

The bench drives its resets from variables that start unknown. Gate simulation
starts them at random values, and where a reset starts low it never falls, so
the asynchronous resets of the top's RTL flops (the top is RTL in the
partition's gate runs) do not act until a clock edge, while the configuration
clock is stopped with both resets low. The AXI slave then showed a random read
response at cycle 12. The bench now starts both resets high and drops them at
1 ns, and does not judge the first configuration clock edge of a run, which is
the one that clears the slave.
