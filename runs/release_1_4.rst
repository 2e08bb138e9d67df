Release 1.4: stuck-at test of release 1.3's netlists
====================================================

Release 1.4 adds the stuck-at test of the released netlists to release 1.3: patterns for
the partition tested alone and for the flat top, the fault coverage by class at both
levels, two independent checks of those figures, and the patterns in the hand-off as STIL
with a test report. The layouts, the views, the RTL and the locked limits are release
1.3's, unchanged. The test protocol, the fault model, the classes and the aim are in
"Timing capture front-end: specification", section Test.

The project has its own test generator (atpg/), since the machine has no ATPG program. It
works on the scan design's single capture frame: the inputs and the flops' states in, the
outputs and the flops' next states out, a flop behind a closed clock gate holding its
state, the SRAMs' outputs X. Random patterns with fault dropping come first, then SAT
(python-sat) on each remaining fault's cone, with the proofs of untestability, then
compaction by reverse-order fault simulation. The same inputs and thread count give the
same files byte for byte.

Pattern generation
------------------

Both runs read the final netlists that make signoff built from a clean checkout of
0466659 (the partition's, and release 1.3's top with the partition's in its four
places), at eight threads and seed 1 (make -f atpg/atpg.mk atpg LEVEL=...). Counts are of
collapsed faults, with the uncollapsed (weighted) counts beside them.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - tcf_part alone
     - flat tcf_top
   * - standard cells (flops, clock gates, clock buffers, logic and ties)
     - 25,160 (4,853, 100, 908, 19,299)
     - 112,873 (20,592, 402, 4,065, 87,814)
   * - SRAMs, and physical-only cells left out
     - 4, and 105,001
     - 16, and 684,449
   * - faults, uncollapsed and collapsed
     - 184,010 and 141,475
     - 812,302 and 609,001
   * - DT detected
     - 130,256
     - 561,283
   * - PT possibly detected
     - 136
     - 544
   * - UU unused
     - 864
     - 4,822
   * - TI tied
     - 1,138
     - 5,796
   * - BL blocked
     - 0
     - 6
   * - RE redundant
     - 1,147
     - 4,804
   * - AU ATPG-untestable
     - 7,934
     - 31,746
   * - ND not detected
     - 0
     - 0
   * - test coverage, collapsed (weighted)
     - 94.17% (93.20%)
     - 94.56% (93.82%)
   * - fault coverage, collapsed (weighted)
     - 92.07% (91.44%)
     - 92.16% (91.82%)
   * - patterns: shift, capture, reset
     - 2,362: 14, 2,337, 11
     - 10,179: 17, 10,145, 17
   * - test time at 25 MHz
     - 2,873,418 cycles, 114.9 ms
     - 12,378,896 cycles, 495.2 ms
   * - run time
     - 277 s in make signoff, beside the partition's sign-off (105 s in a run of its own on the same netlist)
     - 987 s in make signoff, beside the partition's sign-off (609 s in a run of its own)

The flat top's figure is the release's: 94.56% test coverage. The test reports
(runs/test_tcf_part.rst and runs/test_tcf_top.rst, written by scripts/test_report.py)
give the faults by class and unit, the patterns by kind, the test data volume and the test
time. No fault was left undecided. SAT took most of both runs.

Shortfall against the aim
-------------------------

The aim is 98% test coverage at each level. Both levels fall short by the logic around the
SRAMs, which the protocol treats as black boxes. The faults that count against the
coverage, by cause:

.. list-table::
   :header-rows: 1
   :widths: 46 12 12 30

   * - cause
     - tcf_part
     - tcf_top
     - base-layer change that would recover it
   * - SRAM write side: logic seen only through an SRAM (the macros' data, mask, address
       and enable inputs and the logic that drives them), AU
     - 7,554
     - 30,216
     - observe points in each tcf_sram wrapper: the macro's inputs XORed into a few
       scan flops in test mode
   * - of these, the tie cells on the macros' BIST and unused inputs, whose faults at
       the opposite value only the macro sees
     - about 1,030
     - about 4,100
     - not recovered by the observe points unless they take the BIST inputs too
   * - SRAM read data needed (AU 380 and PT 136 a partition)
     - 516
     - 2,064
     - a test-mode bypass of each macro's read data, from a register that scan loads
   * - an input that the test conditions hold (test_mode at 1), AU
     - 0
     - 10
     - a control point that scan sets in place of test_mode on these paths (the reset
       synchronizers' selects, the bank sequencer, the isolation enables); ten faults
   * - all not detected
     - 8,070
     - 32,290
     -

Reaching 98% needs about 5,300 of these faults detected in each partition, or about
20,400 at the top. The observe points and the read bypass together would recover all but
the BIST ties and the held inputs, for about 99% at both levels. Clock gates, resets, the
isolation and the spares cost no coverage: their faults are detected, or they are unused
or tied and leave the formula's denominator. None of these changes is made, since the
layout is frozen in this release.

The redundant faults (1,147 a partition, 4,804 at the top) lie in the banks (592 a
partition), the head (518), the channels (37) and the merge (214). The generator proved
each untestable in the frame with the SRAMs' outputs and every input free, and checked
every such proof against random patterns, none of which detected one of them.

The partition alone and in the top
-----------------------------------

scripts/test_context.py compares the classes of the partition's faults tested alone with
the same faults of each partition in the flat top:

::

   instance  in both  only alone  only flat  DT alone  DT flat  DT lost  DT gained
   u_part0    141035         440          0    129816   129816        0          0
   u_part1    141043         432          0    129824   129824        0          0
   u_part2    140689         786          0    129470   129470        0          0
   u_part3    140689         786          0    129470   129470        0          0

No fault that both lists hold changes its class: each of the partition's faults that is
detected alone is detected in the top as well, since in test mode the top's registers,
the isolation gates and the top's ports drive every partition input, and top registers
or ports see every partition output. The 432 to 786 faults of a partition that the flat
list lacks sit at the partition's ports, where a net with one load joins a top cell, so
that the flat list counts them as that cell's equivalent faults. All of them are
detected alone; their classes in the flat list were not traced one by one. The top adds its own
logic, the isolation gates (the clamp enables are held by test_mode, so their faults at
1 are tied) and the paths that only test_mode's low value uses (10 faults, AU).

Checks of the figures
---------------------

Each check reads only the pattern file and the fault list of a level, the final netlists
and the kit's cell models, and runs in the event simulator of the bench (tests/patterns.mk,
tests/stil.mk). Each is seen to fail on a planted input in the same make signoff run.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - check
     - tcf_part
     - tcf_top
   * - patterns shifted through the chains (first and last 32)
     - 64 patterns, 312,775 bits compared, 3,193 masked, no mismatch
     - 64 patterns, 1,313,630 bits compared, 10,850 masked, no mismatch
   * - all patterns with direct load and unload
     - 2,362 patterns, 11,514,967 bits compared, 146,227 masked, no mismatch (53 s, three runs)
     - 10,179 patterns, 208,136,771 bits compared, 2,517,634 masked, no mismatch (1,085 s, three runs)
   * - planted: one expected bit flipped, two flops of a chain exchanged
     - both failed
     - both failed
   * - fault sample, seed 1, 1,000 faults
     - DT 929, UU 5, TI 4, RE 12, AU 50: all 1,000 agree, every DT at its listed pattern (319 s)
     - DT 914, PT 3, UU 11, TI 8, RE 9, AU 55: all 1,000 agree, every DT at its listed pattern (3,599 s)
   * - planted: one sampled fault's class changed (DT made ND)
     - failed, naming the fault
     - failed, naming the fault
   * - STIL program read back against the pattern file
     - 23,876,094 bits agree
     - 426,530,726 bits agree
   * - STIL program read by a second parser (Semi-ATE)
     - 7,099 vectors and 2,363 shifts read alike, 25,746,462 codes
     - 30,556 vectors and 10,180 shifts read alike, 516,066,116 codes
   * - planted: an unload bit changed, a scan cell moved
     - both failed
     - both failed

The SRAMs' read data is forced unknown in the simulations, so a strobe that depends on it
and is not masked would fail. The fault sample simulates each fault only on the patterns
in which its site changes between 0 and 1 within two cells; a fault that changes no known
value cannot show a complement at a strobe, since refining an unknown value can only make
other values known. The STIL programs were also applied cycle by cycle to the final
netlists in the simulator (runs/test_program.rst): the partition's whole set and the
first 400 of the top's passed, and an earlier top set of 10,218 patterns passed whole.

Release run
-----------

make signoff on a clean checkout of 0466659 with an empty build folder passed all 53 of
its steps in 2 hours 47 minutes. It rebuilt both levels and the ECO to the same DEF files
and netlists as release 1.3's run, ended SIGNOFF PASS for the partition and both tops,
and wrote the same pattern files and fault lists as the development runs on those
netlists, byte for byte after the first line, which names the netlist's path. The
stuck-at steps took most of the added time: the top's fault sample 3,599 s, its pattern
simulation 1,092 s and its second STIL reading 827 s. make handoff then wrote release
1.4's hand-off in 3.5 minutes: release 1.3's views of both levels, each with a test folder
holding its STIL program, test report and fault list (tcf_top.stil 541 MB, tcf_part.stil
26 MB), and a manifest on a clean work tree; make handoff-planted passed.

Not run or weak
---------------

* The top's STIL program was applied cycle by cycle to the netlist for its first 400
  patterns only (the whole set takes about 90 minutes); the direct and the serial runs
  cover it otherwise.
* No scan path of either level inverts, so the programs' inversion marks are checked on
  a hand-made set alone, and no tester's own STIL reader has read the programs.
* The redundancy proofs rest on the generator's frame model. The random-pattern check and
  the fault sample support them, but no other tool has proved them.
* Compaction is by reverse-order fault simulation and the merging of SAT cubes only, so
  the top's set is large: 10,179 patterns, about 0.5 s of tester time at 25 MHz.
* The fault sample spot-checks sites that reach no strobe on at most eight patterns, and
  its must-fail run simulates only the changed fault.
* The reset capture models the pulse itself; a clear that stays on after the pulse through
  other flops is not modelled, which test mode's direct resets rule out.
