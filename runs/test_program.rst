Stuck-at test programs
======================

The stuck-at patterns of both levels were written as STIL programs and checked with
make -f tests/stil.mk at commit 72319b9. The pattern files, fault lists and logs are
those of the pattern generation runs on the final netlists of release 1.3
(tcf_part.v, and tcf_top_eco.v with it), copied to build/atpg before the runs. The
netlist runs used the same netlists.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - input
     - tcf_part
     - tcf_top
   * - pattern file, sha256
     - f0e8d31bcb89
     - da42441162ce
   * - fault list, sha256
     - 510bb60221c2
     - 75fd94e6403b
   * - patterns (shift, capture, reset)
     - 2,362 (14, 2,337, 11)
     - 10,179 (17, 10,145, 17)
   * - chains, flops
     - 4, 4,853
     - 20, 20,592
   * - collapsed faults
     - 141,475
     - 609,001

Results
-------

Times are wall-clock seconds on the shared machine with one thread a step.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - step
     - tcf_part
     - tcf_top
   * - stil
     - 26.2 MB written in 1.0 s
     - 541 MB written in 17 s
   * - stil-check
     - PASS, 23,876,094 bits in 3.4 s
     - PASS, 426,530,726 bits in 49 s
   * - stil-check-planted
     - PASS, both copies fail as planted
     - PASS, both copies fail as planted
   * - stil-crosscheck
     - PASS, 7,099 vectors and 2,363 shifts, 25,746,462 codes in 25 s
     - PASS, 30,556 vectors and 10,180 shifts, 516,066,116 codes in 312 s
   * - stil-crosscheck-planted
     - PASS
     - not run (shown on the partition and the hand-made set)
   * - stil-sim
     - PASS on the whole set, 2,873,418 cycles, 11,514,967 strobes, in 340 s
     - PASS on the first 400 patterns, 487,632 cycles, 8,187,821 strobes, in 191 s
   * - stil-sim-planted
     - PASS on the first 30 patterns
     - PASS on the first 400 patterns
   * - test-report
     - test coverage 94.17% (93.20% weighted), 2,873,418 cycles, 114.9 ms
     - test coverage 94.56% (93.82% weighted), 12,378,896 cycles, 495.2 ms

The class counts, coverages and pattern counts of both reports equal those in the
summaries of the generation logs. The top's first 400 patterns hold all its shift and
reset patterns. The read-back of the top takes 3.4 GB and its second reading 7.8 GB.

An earlier set of the top (10,218 patterns, sha256 a68564e3e911) passed the same
steps but the planted second reading, and its whole set passed on the netlist:
12,426,320 cycles and 208,924,842 strobes, none differ, in 5,388 s. The netlist runs also
passed on chain tests written from the traced chains (make -f tests/stil.mk
stil-sim-chains): 9,728 cycles at each level, with the reset pattern's 4,817 flops of
the partition read at 0.

Found on the way
----------------

The top's patterns drive rail_good low in 5,037 of their 10,162 capture and reset
patterns. The protocol holds rail_good at 1 only through the shift, so the program
passes it as any other capture input; the first version of the pattern reader
refused it.

Open
----

No scan path of either netlist inverts, so the inversion marks of ScanCells and
ScanInversion 1 are checked by the read-back and the second parser on the hand-made
set alone, not against a netlist. The second parser is the Semi-ATE STIL parser 0.3.2,
which its authors call not yet ready for production; no tester's own STIL reader has
read the programs. The top's last set ran on the netlist for its first 400 patterns
only; its whole set would take about 90 minutes, as the earlier set's did.
