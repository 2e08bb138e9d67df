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

![Routed partition](runs/tcf_part_final.png)

The specification, interface, design review and integration notes are in `doc/`;
the runs and their records are in `runs/`.

**The design is not signed off.** The partition is routed and passes every check
of the sign-off command, run by groups on the same layout (function, gate
simulation, logic, timing, layout, LVS and DRC), but it has not had the single
whole run that signs it off. The top is
placed and closes its timing and merge loop at placement, but its routing has not
closed (global routing still overflows by about 31 tracks, runs/tcf_top_route.rst),
so it has no GDS and no whole sign-off run. `signoff/pending` lists every open item.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock at the slow corner, 5% OCV | 8.333 ns, setup uncertainty 250 ps, hold 50 ps | partition routed: setup +0.115 ns, hold +0.042 ns (sign-off, all modes and corners) | runs/tcf_part_signoff.rst, 03e1377 |
| configuration clock | 16.667 ns, setup uncertainty 500 ps | top placed: cfg_clk +1.043 ns (flat, slow) | runs/tcf_top_place.rst, 190177e |
| top at placement | WNS within 5% of the period | func +0.354 ns, bank_off +0.575 ns, scan_shift +19.97 ns | runs/tcf_top_route.rst, ab38566 |
| merge loop in one cycle | closes | +0.327 ns timed flat across both levels (placed top, routed partition) | runs/tcf_top_route.rst, ab38566 |
| top routed | sign-off in all three modes | not reached: global routing 31 tracks over on 30 gcell edges, detailed routing not started | runs/tcf_top_route.rst, ab38566 |
| output rate | 1000 events per 1000 cycles, least over the throughput runs | 1000 in the workload and the single-channel run | bench, 163b3b5 |
| partition utilization | 52% | 51.4% placed, 53.7% routed | runs/tcf_part_signoff.rst |
| top utilization | 56% of its logic | 59.6% over the fenced regions of its logic | runs/tcf_top_route.rst, ab38566 |
| partition size | 17,000 cells (estimate) | 18,913 synthesized at STAGE_DEPTH 2 | runs/sizing.rst |
| top size | 13,000 cells of its own (estimate) | about 7,600 synthesized | runs/sizing.rst |
| static IR drop at 1.25 times peak | 2% in all, partition 0.6% and top 1.0% at peak | partition 0.030% VDD, 0.016% VSS over its pins; top not measured (no routed top) | runs/tcf_part_signoff.rst |
| bank off, no unknown past the clamps | none | RTL four-state runs pass; the netlist run with the bank forced unknown passes (partition netlists, top RTL) | tests/xprop, tests/isonet |
| mutants | 26 of 30, 14 of 20 | partition 27 and 18, top 26 and 16 | CI, 8b994c0 |
| coverage | 90% of lines and branches | partition 100%, top 100% of lines and 230 of 233 branches | CI, 8b994c0 |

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
| `make place check loop LEVEL=tcf_top LOOP_STAGE=place` | the placed top on the partition's views, its floorplan rules and the merge loop timed flat |
| `make signoff` | both levels from their sources to GDS, the sign-off command on each and all own checks |
| `make -f tests/tests.mk xprop iso-check` | four-state reset runs and the isolation structure check |
| `make -f tests/tests.mk scan-flush iso-netlist LEVEL=tcf_part` | scan shift through every chain of the final netlist, and the four-state netlist run of the upper bank |

The machine needs the tools listed in `tools/README.rst`, the IHP SG13G2 kit in
`$PDK_ROOT`, OpenROAD-flow-scripts in `$FLOW_HOME`, and the sign-off command
`signoff`, which the project uses as its sign-off and does not contain. Everything
that names a particular tool lives in `tools/`. Build results go to `build/`, which
may be a link to a cache folder; nothing built is committed.

## Open items

- The top's routing: the configuration buses of slices 1 and 2 come down to the
  pin clusters of u_part1 and u_part2 across the merge's fence. A 40-row north strip
  with a free band over the pins brought the overflow from 1,673 tracks to about 31,
  but not to zero. The structural cure is to put the slices over their own clusters'
  configuration pins with the merge above or between them. With the taller strip the
  6:1 die is again wider than the row of partitions (about 165 um at each end).
- The top's IR drop: the sign-off analysis draws each partition's current at one
  node on its TopMetal1 pins, so the drop inside a partition below its pins is
  judged only at the partition's own level.
- Gate simulation, the record of sign-off figures and the partition's DRC, as
  listed in `signoff/pending`.
- RTL freeze is not declared.
