# Timing capture front-end

The front-end of a 64-channel deep-memory logic analyzer in IHP SG13G2 at 120 MHz.
Every core cycle each channel delivers an 8-bit sample word from the deserializers
(960 MS/s). The block finds each word's transitions, stamps the first one with a
24-bit time in samples, queues the events in SRAM and hands them to the memory
controller as one time-ordered stream of up to one event per cycle. It is built as
four hardened copies of one capture partition (`tcf_part`, 16 channels and four
two-port 512x32 SRAMs each) under a top level (`tcf_top`) that merges their
streams, holds the register file and isolates the upper bank (partitions 2 and 3
on the switchable supply VDD_UP).

![Routed top](runs/tcf_top_final.png)

The specification, interface, design review and integration notes are in `doc/`;
the runs and their records are in `runs/`. The RTL is frozen at commit 0c4cb52
(specification, section RTL freeze).

**Sign-off.** Both levels are signed off by the sign-off command's whole runs,
each of which says SIGNOFF PASS: the partition on the layout of commit 03e1377
(runs/tcf_part_signoff.rst) and the top, with the partition's GDS in its four places,
on the layout of commit e8cfd14 (runs/tcf_top_final.rst); their figures are in
runs/signoff.csv, and `signoff/pending` is empty. The top's DRC leaves out the kit's
extra rules, as a release does over 10,000 cells: where they ran on the top they had
not ended after an hour and reported six Metal4 area markers inside the partitions'
layout (runs/tcf_top_final.rst). The partition passed the extra rules in its own run.
Metal density was checked at neither level.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock at the slow corner, 5% OCV | 8.333 ns, setup uncertainty 250 ps, hold 50 ps | partition: setup +0.115 ns, hold +0.042 ns (sign-off); top: setup +0.143 ns, hold +0.162 ns (sign-off, by the partitions' views, every mode and corner); both levels flat: setup +0.548 ns, hold +0.036 ns worst over three modes and three corners | runs/tcf_part_signoff.rst, runs/tcf_top_final.rst, e8cfd14 |
| configuration clock | 16.667 ns, setup uncertainty 500 ps | cfg_clk +1.635 ns flat (func, slow) | runs/tcf_top_final.rst, e8cfd14 |
| merge loop in one cycle | closes | +0.715 ns worst, timed flat across both levels' final netlists | runs/tcf_top_final.rst, e8cfd14 |
| top routed | sign-off in all three modes | routed with no router violation; SIGNOFF PASS in func, bank_off and scan_shift | runs/tcf_top_final.rst, e8cfd14 |
| output rate | 1000 events per 1000 cycles, least over the throughput runs | 1000 in the workload and the single-channel run | bench, 163b3b5 |
| partition utilization | 52% | 51.4% placed, 53.7% routed | runs/tcf_part_signoff.rst |
| top utilization | 56% of its logic | 57.5% over the fenced regions of its logic (routed) | floorplan check, e8cfd14 |
| die outline | 6:1, partitions in a row | 7,047.36 by 1,174.56 um | specification, section Floorplan |
| partition size | 17,000 cells (estimate) | 18,913 synthesized at STAGE_DEPTH 2 | runs/sizing.rst |
| top size | 13,000 cells of its own (estimate) | 7,751 synthesized | sign-off size check, e8cfd14 |
| static IR drop at 1.25 times peak | 2% in all, partition 0.6% and top 1.0% at peak | partition 0.030% VDD, 0.016% VSS below its pins; top 0.67% VDD, 0.70% VSS, 0.28% VDD_UP (sign-off, partitions at 35.7 mW each, 154 mW in all); along the partitions' pins 0.0067% (own check) | runs/tcf_part_signoff.rst, runs/tcf_top_final.rst |
| bank off, no unknown past the clamps | none | RTL four-state runs pass; the four-state run of the top's final netlist with the partitions' final netlists and the upper bank forced unknown passes (851 events, 143 while off, then power-up) | tests/xprop, tests/isonet, e8cfd14 |
| mutants | 26 of 30, 14 of 20 (85% and 70%) | partition 27 of 30 and 18 of 20; top 26 of 30 and 17 of 20 | whole sign-off runs |
| coverage | 90% of lines and branches | both levels pass; the top leaves 3 branches of the AXI slave unreached | whole sign-off runs, CI |

## Building and testing

The test command is `make ci` (run by `.ci/run`). It runs the sign-off command on
both levels for the sources, bench, coverage and mutants, the partition's flow
through global placement with its checks and an equivalence proof, the floorplan
and scan rules of the placed partition, the early sign-off of both levels, and the
project's four-state and isolation checks, and ends with a count of steps passed
and failed.

| command | result |
|---|---|
| `make final views LEVEL=tcf_part` | the routed partition (build/tcf_part/final) and its LEF and Liberty views |
| `make final check LEVEL=tcf_top` | the routed top (build/tcf_top/final) on the partition's views and GDS, and its floorplan rules |
| `make loop LEVEL=tcf_top LOOP_STAGE=final` | both levels' final netlists timed flat in every mode at every corner, with the verdict |
| `make signoff` | both levels from their sources to GDS, the sign-off command on each and all own checks |
| `make -f tests/tests.mk xprop iso-check` | four-state reset runs and the isolation structure check |
| `make -f tests/tests.mk scan-flush LEVEL=tcf_top` | scan shift through every chain of both levels' final netlists |
| `make -f tests/tests.mk iso-netlist-top partition-ir` | the four-state run of the final netlists with the upper bank forced unknown, and the supply drop along the partitions' pins |

The machine needs the tools listed in `tools/README.rst`, the IHP SG13G2 kit in
`$PDK_ROOT`, OpenROAD-flow-scripts in `$FLOW_HOME`, and the sign-off command
`signoff`, which the project uses as its sign-off and does not contain. Everything
that names a particular tool lives in `tools/`. Build results go to `build/`, which
may be a link to a cache folder; nothing built is committed.

## Open items and known weaknesses

- Metal density was not checked by either level's DRC run, and the top's DRC left out
  the kit's extra rules (above).
- Surviving mutants of the last whole runs, which the bench does not catch: at the
  top, an isolation enable stuck open at one input clamp of the upper bank (twice),
  a watermark register bit of the merge stuck at 0, a term of the head's group
  compare, and three in the head stage's and banks' control; in the partition, three
  in the banks' and head stage's logic and two in control. An input clamp stuck open
  is invisible at the top's ports while the bank is off; a bench check of the upper
  partitions' input pins caught it on the RTL, but the gate simulation flattens the
  design and the check could not build there, so it is not in the bench. The
  isolation structure check (`iso-check`) covers the clamps' wiring.
- The top's sign-off drop analysis draws each partition's current at one node; the
  drop along the partitions' own TopMetal1 pins is the project's `partition-ir` check.
- Only the function groups, the flows up to global placement and the early sign-off
  run in CI; the layouts and both whole sign-off runs take `make signoff`, which on a
  fresh clone of commit d7d5460 rebuilt both levels bit for bit (the same DEF files),
  ended SIGNOFF PASS at both levels with their figures within the record, and passed
  all 17 of its steps in 83 minutes.
