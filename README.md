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

**Release 1.5** fills release 1.3's layouts: the router's metal fill in each level's
database (the platform's rules on Metal5 and the top metals, the project's rules at the
kit's fill sizes on Metal1 to Metal4), the kit's Activ and GatPoly fill and the project's
added Activ fill from the base layers alone, keep-outs at the levels' edges, beside the
top's clock wires and beside its signal nets routed longer than 500 um, and `make handoff`
carrying the filled GDS with each level's density table (runs/release_1_5.rst). The fill
costs at most 9 ps of setup at the partition and 85 ps at the top by the
views, and no hold; flat it costs 132 ps in scan_shift (20 ns of slack), over the
top's budget of 100 ps, and 65 ps in func. The filled partition ends SIGNOFF PASS with the
kit's extra rules (drc 3 of 3 items, lvs 10 of 10, in make signoff at 5d8fe9f). The filled top meets every density rule of the kit over its die but
the global Activ minimum (34.37% against 35%, on the pending list with its cause), where
it had missed eight (Metal1 to Metal4 now 39.87%, 36.20%, 36.18% and 42.00%), and its
run ends SIGNOFF OPEN on that row alone (31 passed; lvs 10 of 10, frozen 7 of 7). Release
1.5's fill is that of commit 5d8fe9f, on which `make signoff` from a clean checkout
with an empty build had passed 41 steps and failed none when this was handed in, short of its end (runs/release_1_5.rst). The hand-off of this fill was not written. The top's run with the kit's extra rules (`make signoff-top-extra`) has not
ended on this fill and stays open (runs/release_1_5.rst).

**Release 1.4** is commit 0466659: the layouts of release 1.3 (release 1.2's partitions
and release 1.3's ECO'd top, unchanged) with the stuck-at test of their netlists. The
project's own test generator (atpg/) writes the patterns of the partition tested alone and
of the flat top through its twenty chains, the simulator checks every pattern on the final
netlists and a sample of 1,000 faults of each level against its class, and `make handoff`
carries each level's patterns as STIL with a test report (runs/release_1_4.rst). The flat
top's stuck-at test coverage is 94.56%, short of the release's aim of 98% by the logic
around the SRAMs (see "Open items" below). On a clean checkout of 0466659, with an empty
build folder, `make signoff` rebuilt both levels and the ECO to the same DEF files and
netlists as release 1.3 and passed all 53 of its steps in 2 hours 47 minutes (SIGNOFF PASS for the partition and both tops among them), and `make
handoff` wrote release 1.4's hand-off. The commits after 0466659 add only these records
and wording.

**Release 1.3** and **release 1.2** are commit 262579e, built and signed off together.
Release 1.2 puts spare cells into the base layers of both levels and re-closes them
(runs/release_1_2.rst). Release 1.3 adds the sticky flag STATUS[3] rail_lost to release
1.2's top as a metal-only ECO on those spares, and keeps release 1.2's partitions
(runs/release_1_3.rst). On a clean checkout of 262579e, with an empty build folder,
`make signoff` rebuilt both levels and the ECO on the top to the same DEF files as the
recorded runs and passed all 34 of its steps in 44 minutes; `signoff run --release`
ended SIGNOFF PASS for signoff/tcf_part.toml, signoff/tcf_top.toml (release 1.2) and
signoff/tcf_top_eco.toml (release 1.3); and `make handoff` wrote release 1.3's hand-off
views (`HANDOFF_RELEASE=1.2` release 1.2's), with make handoff-planted passing. The
commits after 262579e add only these records and wording.

The frozen RTL (rtl/) stays the base layers' design. The change request's RTL and bench
changes are eco/status_rail_lost.patch, which `make eco-src` applies to a copy in
build/eco/src; the ECO's synthesis, its sign-off configuration and its bench read that
copy. The ECO is a scripted stage on release 1.2's routed top
(flow/tcf_top/eco_rail_lost.tcl): 39 spares, no cell added, removed or moved, Metal1 and
TopVia1 and above unchanged. Its sign-off adds a [frozen] table that keeps the base
layers, pins, pin order, outline, ports and clock tree of release 1.2, and compares
the netlist with the resynthesized RTL.

Releases 1.3 and 1.2 (commit 262579e, above), **release 1.1** (commit 84b63aa) and
**release 1.0** (commit 066271e) are the earlier releases. The figures of 1.1 and 1.0
are in runs/release_1_1.rst and runs/release.rst and under "Earlier releases" below.
Each stays buildable at its commit, and the head's `make handoff HANDOFF_RELEASE=1.3`
(or `1.2`) still writes the hand-off of release 1.3 (or 1.2).

`signoff/pending` holds one row, the filled top's global Activ minimum; nothing else of
the locked limits is open. The stuck-at test coverage misses the aim that
the specification sets for release 1.4 (below). What the checks leave
out and the weaknesses found are listed under "Open items and known weaknesses" below.
The hand-off views are built by `make handoff` into build/handoff (see the integration
notes, section Hand-off views); the tools that the flow runs, their versions and which
step each runs are in `tools/README.rst`.

The specification, interface, design review and integration notes are in `doc/`;
the runs and their records are in `runs/`. The RTL is frozen at commit 0c4cb52, and
its one change since, the rail_lost flag, is carried as the ECO's patch
(specification, section RTL freeze).

**Sign-off.** The partition, the top of release 1.2 and the ECO'd top of release 1.3
are signed off by the sign-off command's whole runs, the tops with the partition's GDS
in its four places: runs with `--record`, whose figures are in runs/signoff.csv, and
runs with `--release`, each SIGNOFF PASS. Both dies are within the specification's
outline goals. The top's DRC leaves out the kit's extra rules, as a release does over
10,000 cells; the partition passed them in its own runs, and `make signoff-top-extra` runs
them on the filled top. From release 1.5 the filled partition (signoff/tcf_part_filled.toml)
and the filled top (signoff/tcf_top_filled.toml, with the kit's density rules) have whole
runs of their own, recorded in runs/signoff.csv.

## Targets and results

Figures of releases 1.2 and 1.3 from the whole sign-off runs with `--record` and the
project's own checks on the same layouts, which `make signoff` rebuilds from a clean
checkout to the same DEF files (runs/release_1_2.rst, runs/release_1_3.rst). Release 1.4
has release 1.3's layouts; its stuck-at test is the row of its own (runs/release_1_4.rst).

| target | specification | measured | run |
|---|---|---|---|
| core clock at the slow corner, 5% OCV | 8.333 ns, setup uncertainty 250 ps, hold 50 ps | partition: setup +0.156 ns, hold +0.039 ns (sign-off); top of release 1.2: setup +0.578 ns, hold +0.041 ns; of release 1.3: +0.580 ns, +0.042 ns (sign-off, by the partitions' views, every mode and corner); both levels flat with sign-off's parasitics: setup +0.589 ns, hold +0.039 ns (release 1.2), +0.591 ns and +0.039 ns (release 1.3), worst over three modes and three corners | whole sign-off runs, make loop |
| configuration clock | 16.667 ns, setup uncertainty 500 ps | met at sign-off in every mode and corner | whole sign-off runs |
| merge loop in one cycle | closes | +0.819 ns worst, timed flat across both levels' final netlists with sign-off's parasitics (release 1.2; +0.265 ns in release 1.1) | make loop |
| top routed | sign-off in all three modes | routed with no router violation; SIGNOFF PASS in func, bank_off and scan_shift, for both releases | whole sign-off runs |
| output rate | 1000 events per 1000 cycles, least over the throughput runs | 1000 in the workload and the single-channel run | whole sign-off runs |
| partition utilization | 52% | 51.9% placed, spares included | floorplan check |
| top utilization | 56% of its logic | 54.8% over the fenced regions of its logic, placed; the spares stand outside the fences | floorplan check |
| die outline | 6:1, partitions in a row; goal 7,900,000 um2 | 6,842.88 by 1,140.48 um, 7,804,168 um2 (unchanged) | sign-off goals |
| partition outline | goal 1,600,000 um2 | 1,689.12 by 933.66 um, 1,577,064 um2 (unchanged) | sign-off goals |
| partition size | 17,000 cells (estimate) | 18,913 synthesized at STAGE_DEPTH 2 | runs/sizing.rst |
| top size | 13,000 cells of its own (estimate) | 7,603 synthesized (release 1.2; 7,732 from the ECO's RTL); 79,873 cells over both levels (79,975 counted in release 1.3) | sign-off size check |
| static IR drop at 1.25 times peak | 2% in all, partition 0.6% and top 1.0% at peak | at peak: partition 0.017% VDD and VSS below its pins; top 0.74% VDD, 0.62% VSS, 0.41% VDD_UP fed at its north edge taps (partitions at 36.26 mW each, 157.0 mW in all); along the partitions' pins 0.0073% (own check); VDD 0.76% in all, 0.95% at 1.25 times the peak | whole sign-off runs, partition-ir |
| bank off, no unknown past the clamps | none | isolation structure of the final netlists passes for both releases (786 clamps, no cell between a bank output and its clamp); the four-state run with the upper bank forced unknown passes on both (3,649 events checked in release 1.2, 3,641 in release 1.3), and in release 1.3 reads STATUS 0x0 after the power-down by bank_en and 0x8 after the rail drop, as the model has it | tests/isonet, iso-final |
| spare cells | release 1.2: about 1% of the cells, no cell farther than about 200 um from a cluster | partition 288 cells in 18 clusters (1.1%), farthest cell 176 um; top 472 in 31 (about 4%, set by the reach along a 6.8 mm strip), farthest 230 um | runs/spares_tcf_part.rst, runs/spares_tcf_top.rst |
| metal-only ECO | release 1.3: spares only, base layers kept, Metal4 and above unchanged as an aim | [frozen] passes: base_layers, pins, pin order, outline, ports and clock tree unchanged, no cell added, removed, resized or moved; equivalent to the resynthesized RTL; Metal1 and TopVia1 up unchanged, Metal4 changed on 20 nets and Metal5 on 16 | sign-off of tcf_top_eco, runs/eco_tcf_top.rst |
| antennas, kit's stricter deck | release aim: at most 90% of the limit (a margin for the chip's wiring) | worst cumulative ratio 159.63 of 200 (79.8%) in the partition, on every level's GDS; the top's own worst 158.29 | tests/antenna.mk |
| flow against sign-off | release aim: the flow's final timing within 50 ps of sign-off's setup (slow) and 20 ps of its hold (fast) | in func, flow / sign-off: partition setup +0.149 / +0.156 ns, hold +0.041 / +0.039 ns; top setup +0.525 / +0.578 ns (53 ps pessimistic, the flow's extractor), hold +0.049 / +0.046 ns | final stage, whole sign-off runs |
| mutants | 26 of 30, 14 of 20 (85% and 70%) | partition 28 of 30 and 19 of 20; top 27 of 30 and 18 of 20 at both releases; 49 hand-made mutants of the rail_lost logic all caught by the ECO's bench | whole sign-off runs, eco-mutants |
| stuck-at test coverage | release 1.4 aim: at least 98% at the flat top and at the partition alone (specification, section Test) | not met: flat top 94.56% test coverage and 92.16% fault coverage with 10,179 patterns (495 ms at 25 MHz), the release's figure; partition alone 94.17% and 92.07% with 2,362 patterns; no fault left undecided; short by the logic seen only through the SRAMs (runs/release_1_4.rst) | make signoff at 0466659, runs/test_tcf_top.rst, runs/test_tcf_part.rst |
| density, partition (release 1.5) | the kit's rules: Activ 35 to 55% and 25 to 65% a window, GatPoly 15% or more, Metal1 to Metal5 35 to 60% and 25 to 75% a window, TopMetal1 25 to 70% | filled: Activ 36.11% (least window 35.73%), GatPoly 18.73%, Metal1 41.04% (least window 41.66%), Metal2 33.38% (least window 30.92%), Metal3 36.42% (least window 33.37%), Metal4 41.84% (least window 38.85%), Metal5 39.00% (least window 36.77%), TopMetal1 34.01%, TopMetal2 0.00%; TopMetal2 is the top's layer. Not met alone: M2.j (Metal2's global minimum) and TM2.c (TopMetal2, the top's layer), both met over the top's die | runs/density_tcf_part.rst (the kit's density deck on the filled GDS, make signoff at 5d8fe9f) |
| density, top (release 1.5) | the same, TopMetal2 25 to 70%, over the filled die with the partitions in place | Activ 34.37% (least window 32.59%), GatPoly 19.06%, Metal1 39.87% (least window 39.84%), Metal2 36.20% (least window 30.15%), Metal3 36.18% (least window 31.13%), Metal4 42.00% (least window 32.82%), Metal5 36.72% (least window 33.09%), TopMetal1 33.24%, TopMetal2 44.81%. Not met: the global Activ minimum (signoff/pending) | runs/density_tcf_top.rst (the kit's density deck on the filled GDS, make signoff at 5d8fe9f) |
| timing with the fill in (release 1.5) | fill takes at most 50 ps of setup at the partition, 100 ps at the top, 10 ps of hold, no slack below zero | fill taken as ground: partition setup +0.156 ns to +0.147 ns, hold +0.039 ns to +0.065 ns; top by the views +0.578 ns to +0.564 ns and +0.042 ns to +0.056 ns; flat +0.591 ns to +0.526 ns and +0.039 ns to +0.040 ns; at most 9 ps at the partition, 85 ps at the top, 132 ps flat | make fill-timing, make loop on the extractions, make signoff at 5d8fe9f (runs/fill_timing_tcf_part.txt, runs/fill_timing_tcf_top_eco.txt) |
| base layers' fill of releases 1.2 and 1.3 | the same, so the ECO stays metal-only | 27,356 and 27,356 shapes on 1/22, no area apart; 15,709 and 15,709 shapes on 5/22, no area apart | make fill-compare |
| top's STIL program on its netlist | the whole set once | PASS: 10,179 patterns, 12,378,896 cycles, 208,136,771 strobes compared on release 1.3's final netlist in 6,083 s | make -f tests/stil.mk stil-sim-whole |
| coverage | 90% of lines and branches | both levels and the ECO's RTL pass; the top leaves 3 branches of the AXI slave unreached | whole sign-off runs, CI |

## Earlier releases

Release 1.1 (commit 84b63aa) made the flow's timing, the views and the hand-off SPEF
agree with sign-off (runs/release_1_1.rst, runs/correlation.rst). Release 1.0 (commit
066271e, layouts of commit 98d76a7) passed the same sign-off runs (runs/release.rst).
Neither holds a spare cell or STATUS[3].

| figure | release 1.1 | release 1.0 |
|---|---|---|
| partition, sign-off: setup / hold | +0.151 / +0.072 ns | +0.107 / +0.045 ns |
| top, sign-off by the views: setup / hold | +0.149 / +0.094 ns | +0.489 / +0.143 ns |
| both levels flat: setup / hold | +0.265 / +0.072 ns | +0.205 / +0.017 ns (kit's Liberty revision) |
| merge loop, flat | +0.265 ns | +0.409 ns |
| power at the workload: partition / top | 36.06 / 155.59 mW | 35.77 / 154.13 mW |
| static drop, top's worst rail | 0.74% (VDD) | 0.73% (VDD) |
| cells over both levels | 79,983 | 79,963 |
| antennas, kit's stricter deck | 159.96 of 200 on the top's GDS, 158.85 in the partition | 199.94 of 200 on the top's GDS, 195.84 in the partition |

## Building and testing

The test command is `make ci` (run by `.ci/run`). It runs the sign-off command on
both levels and on the ECO's sources for the sources, bench, coverage and mutants, the partition's flow
through global placement with its checks and an equivalence proof, the floorplan
and scan rules of the placed partition, the early sign-off of both levels and of the
ECO's netlist, the project's four-state and isolation checks, the test generator's own
cases, the stuck-at patterns of the placed partition with the planted failures of the
pattern simulation, the fault sample and the STIL read-back, and the STIL scripts on a
hand-made set, and ends with a count of steps passed and failed.

| command | result |
|---|---|
| `make final views LEVEL=tcf_part` | the routed partition (build/tcf_part/final) and its LEF and Liberty views |
| `make final check LEVEL=tcf_top` | the routed top (build/tcf_top/final) on the partition's views and GDS, and its floorplan rules |
| `make loop LEVEL=tcf_top LOOP_STAGE=final` | both levels timed flat with sign-off's netlists and parasitics in every mode at every corner, with the verdict |
| `make eco-src`, then `make final LEVEL=tcf_top BUILD_DIR=$PWD/build/tcf_top_eco ECO_FROM=$PWD/build/tcf_top` | the ECO's sources (rtl/, tb/ and the bank-off bench with eco/ applied, in build/eco/src), then release 1.3's top: the metal-only ECO on release 1.2's routed top and its final stage |
| `make eco-record LEVEL=tcf_top BUILD_DIR=... ECO_FROM=...`, `make spare-table LEVEL=...` | the ECO's record and the tables of the spares under runs/ |
| `make signoff` | both levels from their sources to GDS, the ECO on the top, the fill of both levels, the sign-off command on the partition, release 1.2's top, release 1.3's top and the filled partition and top, the density tables, the timing with fill, and all own checks on these releases |
| `make handoff` | release 1.5's hand-off of both levels in build/handoff: the filled layouts (database, DEF, GDS) with each level's density table, release 1.3's views (LEF, Liberty, netlists, SPEF, SDC by mode, UPF, pin orders), the filled layouts' drop reports, the isolation report, the bank-off netlist run's log, each level's stuck-at STIL program, test report and fault list, and a manifest; `HANDOFF_RELEASE=1.4`, `1.3` or `1.2` for the earlier releases' |
| `make -f atpg/atpg.mk atpg LEVEL=tcf_part` (or `tcf_top`) | the stuck-at patterns, fault list and log of the partition alone or of the flat top, from the final netlists (build/atpg/LEVEL; atpg/README.rst); `atpg-tests` runs the generator's own cases |
| `make -f tests/tests.mk xprop iso-check iso-final` | four-state reset runs and the isolation structure of the RTL's and of the final netlists |
| `make -f tests/tests.mk scan-flush LEVEL=tcf_top` | scan shift through every chain of both levels' final netlists |
| `make -f tests/patterns.mk pattern-sim fault-sample LEVEL=tcf_top` | the test generator's patterns on a level's final netlist, shifted through the chains (first and last 32) and loaded at the flops (all), and a seeded sample of 1,000 faults of its fault list simulated against their classes; `pattern-sim-planted` and `fault-sample-planted` must fail on a flipped bit, two exchanged flops and a changed class |
| `make -f tests/tests.mk iso-netlist-top partition-ir` | the four-state run of the final netlists with the upper bank forced unknown, and the supply drop along the partitions' pins |
| `make -f tests/antenna.mk antenna-strict GDS=... TOPCELL=...` | the kit's antenna deck, made stricter, on a level's GDS, with the worst ratios against 90% of the limit |
| `make -f tests/stil.mk stil-check stil-check-planted test-report LEVEL=...` | the level's stuck-at patterns as a STIL program (build/stil/LEVEL), read back against the pattern file, with planted faults, and the test report; PATTERNS, FAULTS and ATPG_LOG name other inputs |
| `make -f tests/stil.mk stil-crosscheck stil-crosscheck-planted LEVEL=...` | the STIL program read a second time by the Semi-ATE STIL parser (pinned in tests/stil/requirements.txt, installed under build/stil/venv) and compared vector by vector with the read-back |
| `make -f tests/stil.mk stil-selftest` | the same on a hand-made set, and inputs that each script must refuse |
| `make -f tests/stil.mk stil-sim stil-sim-planted LEVEL=... NETLIST=...` | the level's STIL program applied cycle by cycle to its final netlist in the simulator, every strobe compared, and a run with one expected bit flipped that must fail |
| `make -f tests/stil.mk stil-sim-chains LEVEL=... NETLIST=...` | the same with a chain test written from the netlist's traced chains, independent of the pattern generator |
| `make fill fill-timing LEVEL=tcf_part`, then the same with `LEVEL=tcf_top BUILD_DIR=$PWD/build/tcf_top_eco ECO_FROM=$PWD/build/tcf_top` | the level's fill (build/LEVEL/filled: database, DEF and GDS) and its timing before and after fill in every mode and corner (runs/fill_timing_NAME.txt) |
| `make fill-compare fill-compare-planted` | the Activ and GatPoly fill of release 1.2's top and release 1.3's, which must be the same, and the comparison seen to fail on a moved shape |
| `make -f tests/density.mk density-table density-table-planted LEVEL=... GDS=... TOPCELL=...` | the kit's density deck on a filled GDS with every window reported, and the level's density table (runs/density_LEVEL.rst) |
| `make signoff-top-extra` | the filled top's whole sign-off run with the kit's extra rules and `--record` (hours; outside make signoff) |
| `make -f tests/stil.mk stil-sim-whole` | the top's whole STIL program applied cycle by cycle to release 1.3's final netlist (about 90 minutes; outside make signoff) |
| `make -f tests/fill.mk fill-selftest` | the fill's and the density table's scripts on small layouts, each with a case that must fail (in CI) |

The stuck-at test generator builds its fault simulator with g++ and installs python-sat,
pinned in atpg/atpg.mk, from PyPI under build/; the STIL program's second reading
installs the Semi-ATE STIL parser, pinned in tests/stil/requirements.txt, the same way.
The machine needs the tools listed in `tools/README.rst`, the IHP SG13G2 kit in
`$PDK_ROOT`, OpenROAD-flow-scripts in `$FLOW_HOME`, and the sign-off command
`signoff`, which the project uses as its sign-off and does not contain. Everything
that names a particular tool lives in `tools/`. Build results go to `build/`, which
may be a link to a cache folder; nothing built is committed except the generated
pin orders (`doc/pins`) and supply taps (`signoff/tcf_top.sources.toml`), which
sign-off holds to the ones just built.

## Open items and known weaknesses

- Release 1.4 misses its aim of 98% stuck-at test coverage: 94.56% at the flat top and
  94.17% at the partition alone. The SRAMs are black boxes to the test, so the logic that
  drives their inputs is seen only through them (30,216 faults at the top) and the logic
  behind their read data needs values the tester cannot set (2,064). Observe points on the
  macros' inputs and a test-mode bypass of their read data, both base-layer changes, would
  bring both levels to about 99%; the layout is frozen in this release, so neither is made
  (runs/release_1_4.rst).
- The redundant faults (4,804 at the top) are proved by the project's own generator on its
  frame model; random patterns and the fault sample agree, but no other tool has proved
  them. Compaction is by reverse-order fault simulation only, so the top's set is large
  (10,179 patterns). The top's STIL program ran cycle by cycle on the netlist for its
  first 400 patterns in make signoff; the whole set ran once, for release 1.5's record,
  and passed (`make -f tests/stil.mk stil-sim-whole`).
- The SRAMs' arrays are not tested: the block has no memory BIST, and the stuck-at
  patterns treat the macros as black boxes. There is no transition-fault test.

- No scan path of either netlist inverts, so the STIL programs' inversion marks
  (ScanCells "!" and ScanInversion) are checked on the hand-made set alone. The second
  STIL reader is the Semi-ATE parser, an early release; no tester's STIL reader has
  read the programs (runs/test_program.rst).
- Release 1.3 aims to leave Metal4 and above as release 1.2 drew them, and does not
  reach that: Metal4 changes on 20 nets and Metal5 on 16, every one a design net that
  the ECO joined a pin to. Those nets keep their wires when the pin is joined, but the
  router's incremental route still routed each of them again whole; holding their old
  Metal4 and Metal5 wires fixed was not tried. No new net uses them, and TopVia1 and
  above are unchanged (runs/release_1_3.rst, runs/eco_tcf_top.rst). The router also
  moved one net that the ECO did not touch, a Metal2 piece of the clock trunk beside the
  register file.
- At the top the spares are about 4% of the cells, not 1%: the reach of about 200 um
  over a 6.8 mm strip and eight far-apart windows needs 31 clusters. The farthest cell
  is 230 um from a cluster's centre, a repair buffer at the east end of the pin band.
- The partition's routing holds one scripted patch (flow/tcf_part/route_patch.tcl), for
  a Metal2 notch that sign-off's checker reads and the router's passes. It names the
  net and the place, and stops the build if a new layout moves them.
- The filled top misses the kit's global Activ minimum (34.37% against 35%): each
  partition brings 36.11%, but the top's own area, standard-cell rows and the
  channels between the partitions, only about 27%, since the kit's 3.4 um squares and the
  project's added Activ find little room there between the wells' edges, contacts and
  poly. The rule stands in signoff/pending; it is the chip's global minimum, which the
  chip's own fill adds to. Release 1.5's first fill reached 34.46% only with the top's
  Activ fill drawn inside the partitions' edge rings, which its keep-out now prevents.
- The partition alone does not meet M2.j (Metal2's global minimum, 33.38%) nor TM2.c
  (TopMetal2, the top's layer) in its density table: the SRAMs, 38% of its area, keep
  their own Metal1 to Metal4. Over the top's die, with the partitions
  in place, these rules are met.
- The fill's spacing to other metal is 0.6 um on Metal1 to Metal4 against the kit's 0.42,
  and the Activ fill's margins are 0.1 to 0.6 um over the kit's: closer fill was not
  drawn. The top's long nets keep only their own layer clear; fill above and below them
  stays, and the timebase's broadcast to the partitions is the path that the fill slows
  most (85 ps at the slow corner in bank_off, against the budget of 100 ps).
- The sign-off's extractor leaves fill out, so sign-off times the filled layouts as the
  unfilled ones. The timing with fill is the project's own: the same extraction with each
  fill shape taken as ground, a bound from above, timed by the flow's timer and flat.
- The top's DRC with the kit's extra rules runs outside make signoff (`make
  signoff-top-extra`), since its decks take hours at this size.
- make signoff on commit 5d8fe9f had passed 41 steps and failed none when this was
  handed in, but had not reached the end: its filled partition's run had ended SIGNOFF
  PASS and its filled top's SIGNOFF OPEN on the pending AFil.g row alone; its last steps
  (the filled levels' step count, the patterns' lane, the strict antenna deck on the
  filled top) and `make handoff` on this fill have no result in this record.
- The fill costs 132 ps of setup flat in scan_shift at the slow corner, over the top's
  budget of 100 ps, on paths with 20 ns of slack; by the views it costs 85 ps.
- The top's run with the kit's extra rules on release 1.5's fill has not ended. On the
  layouts of commit 91afd9a (this fill before the top's Activ keep-out was mended) its
  main decks, the density deck and the extra decks extra1, extra2, extra3 and extra5
  (M4.d among them) ended with no marker; extra0 (AFil, Act, Cnt, CntB, EXTB and GFil
  rules) and extra4 (LU.c, LU.c1) each ran on one thread and had not ended after 40
  minutes, and on the first fill of this release after 100 minutes, when the runs were
  stopped for the next layout. The run needs a session of its own of over three hours
  and is not recorded in runs/signoff.csv.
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
  offsets 2 and 3). Sign-off's own draw put no mutant into the rail_lost logic; the 49
  made by hand (`make -f tests/tests.mk eco-mutants`, a step of make signoff) are all
  caught.
- The bench's rail_lost model takes the synchronizer's depth as the interface document
  gives it, and sweeps the races of a STATUS clear and of a bank_en clear against a
  rail drop in WAKE only; drops in ON are single cases and random ones.
- The partition's views read the merge loops that leave and re-enter one partition
  more pessimistic than flat timing, by 0.116 ns in release 1.1. A Liberty model cannot
  give back the on-chip variation of the partition's own clock tree, which the launch
  and the capture of such a loop share; flat timing does (runs/correlation.rst). The
  top's sign-off by the views is the safe side, and flat timing with sign-off's
  parasitics (`make loop`) is the check of the paths between the levels. In releases 1.2
  and 1.3 the merge loop has 0.819 ns flat.
- The flow's extractor reads about 2.6% more capacitance a net than sign-off's on the
  same layout, so the flow's final timing of the top is 53 ps pessimistic against
  sign-off (+0.525 against +0.578 ns), just beyond the 50 ps aimed at; the partition's
  is within 7 ps of setup and 2 ps of hold.
- The top's synthesis now reads the partitions' port budgets, not their layout's view,
  so a new partition layout no longer gives a new top netlist (runs/release_1_2.rst).
  The synthesis report lists the partitions' rst_n as missing their 2.0 ns budget by
  up to 0.64 ns, since synthesis leaves the reset's 685-load net unbuffered for the
  layout's reset trunk; sign-off meets them.
- The top's sign-off drop analysis draws each partition's current at one node; the
  drop along the partitions' own TopMetal1 pins is the project's `partition-ir` check.
- The release latency check applies in sparse traffic only, where the bench can tell
  that no channel is pending.
