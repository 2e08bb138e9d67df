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

**Release 1.1** is commit 84b63aa. On a clean checkout of it, with an empty build
folder, `make signoff` rebuilt both levels from their sources and passed all 20 of its
steps in 58 minutes; `signoff run signoff/tcf_part.toml --release` and
`signoff run signoff/tcf_top.toml --release` both ended SIGNOFF PASS on what it built;
and `make handoff` wrote every hand-off view (runs/release_1_1.rst). The commits after
84b63aa add only these records and wording to the README, doc/ and runs/.

Release 1.1 keeps release 1.0's RTL, outline, floorplan and constraints, and makes
the flow's timing and the hand-off views agree with sign-off. The flow estimates and
extracts with the technology's via resistance, layer values fitted to sign-off's
extraction and each corner's capacitance factor (`flow/scripts/set_rc.tcl`), and times
on the Liberty that sign-off reads. Each level's timing views are written from its
routed extraction at each corner, the hand-off SPEF is sign-off's own, and antennas are
repaired with a 20% margin at both levels. The correlation of the flow, the views and
flat timing with sign-off, before and after, is in runs/correlation.rst; the release
runs are in runs/release_1_1.rst.

**Release 1.0** is commit 066271e, the earlier release. Its figures are in
runs/release.rst and under "Release 1.0" below.

Nothing of the requirements is open: `signoff/pending` is empty. What the checks leave
out and the weaknesses found are listed under "Open items and known weaknesses" below.
The hand-off views are built by `make handoff` into build/handoff (see the integration
notes, section Hand-off views); the tools that the flow runs, their versions and which
step each runs are in `tools/README.rst`.

The specification, interface, design review and integration notes are in `doc/`;
the runs and their records are in `runs/`. The RTL is frozen at commit 0c4cb52
(specification, section RTL freeze).

**Sign-off.** Both levels are signed off by the sign-off command's whole runs, the
partition and the top with the partition's GDS in its four places: runs with `--record`,
whose figures are in runs/signoff.csv, and runs with `--release`, each SIGNOFF PASS
(runs/release_1_1.rst). Both dies are within the specification's outline goals. The top's DRC leaves out the
kit's extra rules, as a release does over 10,000 cells; the partition passed them in its
own run. Metal density was checked at neither level.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock at the slow corner, 5% OCV | 8.333 ns, setup uncertainty 250 ps, hold 50 ps | partition: setup +0.151 ns, hold +0.072 ns (sign-off); top: setup +0.149 ns, hold +0.094 ns (sign-off, by the partitions' views, every mode and corner); both levels flat with sign-off's parasitics: setup +0.265 ns, hold +0.072 ns worst over three modes and three corners | runs/release_1_1.rst, release 1.1 |
| configuration clock | 16.667 ns, setup uncertainty 500 ps | cfg_clk +1.451 ns flat (func, slow), met at sign-off in every mode and corner | make loop, release 1.1 |
| merge loop in one cycle | closes | +0.265 ns worst, timed flat across both levels' final netlists with sign-off's parasitics (+0.149 ns by the partitions' views) | make loop, release 1.1 |
| top routed | sign-off in all three modes | routed with no router violation; SIGNOFF PASS in func, bank_off and scan_shift | runs/release_1_1.rst, release 1.1 |
| output rate | 1000 events per 1000 cycles, least over the throughput runs | 1000 in the workload and the single-channel run | whole sign-off runs, release 1.1 |
| partition utilization | 52% | 51.4% placed | floorplan check, release 1.1 |
| top utilization | 56% of its logic | 55.0% over the fenced regions of its logic, placed | floorplan check, release 1.1 |
| die outline | 6:1, partitions in a row; goal 7,900,000 um2 | 6,842.88 by 1,140.48 um, 7,804,168 um2 | sign-off goals, release 1.1 |
| partition outline | goal 1,600,000 um2 | 1,689.12 by 933.66 um, 1,577,064 um2 | sign-off goals, release 1.1 |
| partition size | 17,000 cells (estimate) | 18,913 synthesized at STAGE_DEPTH 2 | runs/sizing.rst |
| top size | 13,000 cells of its own (estimate) | 7,726 synthesized; 79,983 cells over both levels | sign-off size check, release 1.1 |
| static IR drop at 1.25 times peak | 2% in all, partition 0.6% and top 1.0% at peak | at peak: partition 0.020% VDD, 0.019% VSS below its pins; top 0.74% VDD, 0.61% VSS, 0.41% VDD_UP fed at its north edge taps (sign-off, partitions at 36.1 mW each, 155.6 mW in all); along the partitions' pins 0.0038% (own check); VDD 0.76% in all, 0.94% at 1.25 times the peak | runs/release_1_1.rst, release 1.1 |
| supply taps | five a rail on TopMetal2 along the north edge, VDD_UP over the east half | five 10 um stubs a rail reaching the north edge, on 12 um straps; VDD_UP's from x = 3,762 um east | doc/integration.rst, release 1.1 |
| bank off, no unknown past the clamps | none | isolation structure of the final netlists passes (786 clamps, no cell between a bank output and its clamp); the four-state run of both levels' final netlists with the upper bank forced unknown passes (2,426 lower-bank events checked while off, 3,649 in all, then power-up to 64 channels) | tests/isonet, iso-final, release 1.1 |
| antennas, kit's stricter deck | release aim: at most 90% of the limit (a margin for the chip's wiring) | worst cumulative ratio 159.96 of 200 (80.0%) on the top's GDS with the partitions, 158.85 in the partition; release 1.0 had 199.94 | tests/antenna.mk, release 1.1 |
| flow against sign-off | release aim: the flow's final timing within 50 ps of sign-off's setup (slow) and 20 ps of its hold (fast) | in func, flow / sign-off: partition setup +0.142 / +0.151 ns, hold +0.074 / +0.072 ns; top setup +0.074 / +0.149 ns (75 ps pessimistic, the flow's extractor), hold +0.098 / +0.098 ns | runs/correlation.rst, release 1.1 |
| views against flat | release aim: within 50 ps on worst setup and hold | hold within 9 ps in every mode and corner; loops between partitions within 16 ps; loops that leave and re-enter one partition 116, 74 and 52 ps pessimistic at the slow, typical and fast corners | runs/correlation.rst, release 1.1 |
| mutants | 26 of 30, 14 of 20 (85% and 70%) | partition 28 of 30 and 19 of 20; top 27 of 30 and 18 of 20 | bench of commit 86046b5 |
| coverage | 90% of lines and branches | both levels pass; the top leaves 3 branches of the AXI slave unreached | whole sign-off runs, CI |

## Release 1.0

Release 1.0 (commit 066271e, layouts of commit 98d76a7) passed the same sign-off runs
with these figures (runs/release.rst). Its flow, views and hand-off SPEF did not agree
with sign-off, which release 1.1 mends (runs/correlation.rst).

| figure | release 1.0 |
|---|---|
| partition, sign-off: setup / hold | +0.107 / +0.045 ns |
| top, sign-off by the views: setup / hold | +0.489 / +0.143 ns |
| both levels flat: setup / hold | +0.205 / +0.017 ns (kit's Liberty revision) |
| merge loop, flat | +0.409 ns |
| power at the workload: partition / top | 35.77 / 154.13 mW |
| static drop, top's worst rail | 0.73% (VDD) |
| cells over both levels | 79,963 |
| antennas, kit's stricter deck | 199.94 of 200 on the top's GDS, 195.84 in the partition |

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
| `make loop LEVEL=tcf_top LOOP_STAGE=final` | both levels timed flat with sign-off's netlists and parasitics in every mode at every corner, with the verdict |
| `make signoff` | both levels from their sources to GDS, the sign-off command on each and all own checks |
| `make handoff` | the hand-off views of both levels in build/handoff (layouts, GDS, LEF, Liberty, netlists, SPEF, SDC by mode, UPF, pin orders, drop and isolation reports, the bank-off netlist run's log, manifest) |
| `make -f tests/tests.mk xprop iso-check iso-final` | four-state reset runs and the isolation structure of the RTL's and of the final netlists |
| `make -f tests/tests.mk scan-flush LEVEL=tcf_top` | scan shift through every chain of both levels' final netlists |
| `make -f tests/tests.mk iso-netlist-top partition-ir` | the four-state run of the final netlists with the upper bank forced unknown, and the supply drop along the partitions' pins |
| `make -f tests/antenna.mk antenna-strict GDS=... TOPCELL=...` | the kit's antenna deck, made stricter, on a level's GDS, with the worst ratios against 90% of the limit |

The machine needs the tools listed in `tools/README.rst`, the IHP SG13G2 kit in
`$PDK_ROOT`, OpenROAD-flow-scripts in `$FLOW_HOME`, and the sign-off command
`signoff`, which the project uses as its sign-off and does not contain. Everything
that names a particular tool lives in `tools/`. Build results go to `build/`, which
may be a link to a cache folder; nothing built is committed except the generated
pin orders (`doc/pins`) and supply taps (`signoff/tcf_top.sources.toml`), which
sign-off holds to the ones just built.

## Open items and known weaknesses

Release 1.1 aimed at two figures that it does not reach everywhere, both on the safe
side: the views against flat timing within 50 ps (missed on the merge loops that leave
and re-enter one partition, by up to 116 ps), and the flow's final timing within 50 ps
of sign-off's setup (missed at the top by 25 ps). Both are described below.

- Metal density was not checked by either level's DRC run, and the top's DRC left out
  the kit's extra rules (above).
- Surviving mutants, which the bench does not catch, each with the reason: at the top,
  an input clamp's enable stuck open (twice), which no port can show while the bank
  is off because its clock is stopped and its reset held; a term of the head's group
  compare that only decides whether channel 0 wins, which the fallback pick then
  chooses anyway; `eligible_front` left out of `waiting`, which changes no decision
  of the merge while events stay within 2^23 of the watermark; and the hold register
  following wm_live while a channel is pending with an empty head stage, which only
  lets other partitions' events leave earlier. In the partition, an age counter bit
  stuck at 1 (the count still reaches its limit after 8 cycles), channel 0's enable
  register left without reset (it reloads from cfg_enable at every edge), and a term
  of the banks' read-grant rotation, which a port could show but no test has reached
  (it needs two channels of one bank to become urgent in the same cycle at turn
  offsets 2 and 3).
- The partition's views read the merge loops that leave and re-enter one partition
  0.116 ns more pessimistic than flat timing (+0.149 against +0.265 ns at the slow
  corner), beyond the 50 ps that release 1.1 aims at. A Liberty model cannot give back
  the on-chip variation of the partition's own clock tree, which the launch and the
  capture of such a loop share; flat timing does (runs/correlation.rst). The top's
  sign-off by the views is the safe side, and flat timing with sign-off's parasitics
  (`make loop`) is the check of the paths between the levels.
- The flow's extractor reads about 2.6% more capacitance a net than sign-off's on the
  same layout, so the flow's final timing of the top's merge loop, whose compare and
  pick pass 31 stages of small nets, is 75 ps pessimistic against sign-off (+0.074 against +0.149 ns), beyond
  the 50 ps aimed at; the partition's is within 9 ps of setup and 2 ps of hold
  (runs/correlation.rst).
- The top's synthesis reads the partition's slow view, so a new partition layout gives
  a new top netlist; the top's setup slack at sign-off moved between +0.14 and +0.63 ns
  across such rebuilds while this release was closed (runs/release_1_1.rst).
- The top's sign-off drop analysis draws each partition's current at one node; the
  drop along the partitions' own TopMetal1 pins is the project's `partition-ir` check.
- The release latency check applies in sparse traffic only, where the bench can tell
  that no channel is pending.
