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

**Release 1.9** lays out the top again with the VDD and VSS TopMetal2 straps of each pair
5 um apart, as the kit's rule TM2.bR asks beside a line wider than 5 um over a parallel
run of more than 50 um; in release 1.8 the 6 um straps stood 3 um apart and 13 pairs broke
the rule. The kit's deck marks only a narrower line beside a wide one and found nothing,
so the project's own deck, rules/topmetal2_wide.drc, checks both forms of the rule in
every sign-off run; on release 1.8's top it marks the 13 pairs, and on release 1.9's
nothing. The top's global route stage now also moves repeaters that legalization had held
in a far fence back beside their nets (flow/tcf_top/grt_repair.tcl), without which the new
grid's layout missed setup by 0.600 ns. The partition, the RTL and the die are release
1.8's. Whole sign-off runs with `--record` on these layouts ended SIGNOFF PASS for the
partition (the kit's extra rules included), the top (in func, bank_off and scan_shift) and
the filled partition, and SIGNOFF OPEN for the filled top on its one pending row, the
kit's global Activ minimum, with 31 checks passed (runs/release_1_9.rst). The fill misses the
specification's budgets at both levels, the top's now by 3 ps of setup; the figures are in
the table below, and the misses under "Open items and known weaknesses".

**Release 1.8** (commit bc1928b) mended two defects of the old events after a long
evt_ready stall and laid out both levels again from the mended RTL (runs/release_1_8.rst).

**Release 1.7** (commit eb26b0e) mended the drain after an evt_ready stall whose length
modulo 2^21 cycles lies between 1,572,864 and 2,097,152 cycles (runs/release_1_7.rst).

**Release 1.6** (commit c1c6b4f) mended four defects seen at the ports of tcf_top: the
time order after a rise of WINDOW, the drain after an evt_ready stall longer than 2^20
cycles, the skew of the ENABLE write that enabled a channel, and AXI handshakes in the
core cycles after the core domain entered reset (runs/release_1_6.rst). It also moved
STATUS[3] rail_lost, which release 1.3 had added as a metal-only ECO, into rtl/.

**Earlier releases.** Release 1.5 (commit 1359db5) filled release 1.3's layouts
(runs/release_1_5.rst). Release 1.4 (commit 0466659) added the stuck-at test of release
1.3's netlists (runs/release_1_4.rst). Releases 1.3 and 1.2 (commit 262579e) put spare
cells into both levels and added rail_lost to release 1.2's top as a metal-only ECO on
them (runs/release_1_2.rst, runs/release_1_3.rst). Release 1.1 (commit 84b63aa) and
release 1.0 (commit 066271e) are recorded in runs/release_1_1.rst and runs/release.rst.
Each builds at its own commit: release 1.3's ECO (eco/status_rail_lost.patch,
flow/tcf_top/eco_rail_lost.tcl, signoff/tcf_top_eco.toml, `make eco-src`) stays in the
tree, outside the build and CI, and runs at commit 1359db5, as does the partition's route
patch of releases 1.2 to 1.5 (flow/tcf_part/route_patch.tcl lists no patch on the
layouts since release 1.6), whose `make handoff HANDOFF_RELEASE=...` also writes the
hand-offs of releases 1.2 to 1.5.

`signoff/pending` holds the filled top's global Activ minimum, the one row of the locked
limits that is open, and the two fill timing misses of make fill-timing. What the checks leave out, the misses and the weaknesses
found are listed under "Open items and known weaknesses" below. The hand-off views are
built by `make handoff` into build/handoff (see the integration notes, section Hand-off
views); the tools that the flow runs, their versions and which step each runs are in
`tools/README.rst`. The specification, interface, design review and integration notes are
in `doc/`; the runs and their records are in `runs/`.

**Sign-off.** Both levels are signed off by the sign-off command's whole runs, the top
with the partition's GDS in its four places, and the filled levels by runs of their own
(signoff/tcf_part_filled.toml, signoff/tcf_top_filled.toml with the kit's density
rules); the figures of the runs with `--record` are in runs/signoff.csv. The top's DRC
leaves out the kit's extra rules, as a release does over 10,000 cells; the partition
passed them in its own runs, and `make signoff-top-extra` runs them on the filled top.
Every run's drc check also runs the project's own deck, rules/topmetal2_wide.drc, for the
kit's rule TM2.bR (5 um beside a TopMetal2 line wider than 5 um over a parallel run of more
than 50 um), since the kit's deck marks only a narrower line beside a wide one and not two
wide lines facing each other.

## Targets and results

Figures of release 1.9 from the whole sign-off runs with `--record` (runs/signoff.csv) and
the project's own checks on the same layouts, from one make signoff (runs/release_1_9.rst).
The partition's layout is release 1.8's.

| target | specification | measured | run |
|---|---|---|---|
| core clock at the slow corner, 5% OCV | 8.333 ns, setup uncertainty 250 ps, hold 50 ps | partition: setup +0.274 ns, hold +0.045 ns (sign-off); top: setup +0.837 ns, hold +0.078 ns (sign-off, by the partitions' views, every mode and corner); both levels flat with sign-off's parasitics: setup +0.656 ns, hold +0.045 ns, worst over three modes and three corners | whole sign-off runs, make loop |
| configuration clock | 16.667 ns, setup uncertainty 500 ps | met at sign-off in every mode and corner | whole sign-off runs |
| merge loop in one cycle | closes | +1.024 ns worst (into u_part3), timed flat across both levels' final netlists with sign-off's parasitics | make loop |
| top routed | sign-off in all three modes | routed with no router violation; SIGNOFF PASS in func, bank_off and scan_shift | whole sign-off runs |
| output rate | 1000 events per 1000 cycles, least over the throughput runs | 1000 in the workload and the single-channel run | whole sign-off runs |
| partition utilization | 52% | 52.8% placed, spares included | floorplan check |
| top utilization | 56% of its logic | 55.2% over the fenced regions of its logic, placed; the spares stand outside the fences | floorplan check |
| die outline | 6:1, partitions in a row; goal 7,900,000 um2 | 6,865.92 by 1,144.32 um, 7,856,810 um2 | sign-off goals |
| partition outline | goal 1,600,000 um2 | 1,697.76 by 937.44 um, 1,591,548 um2 (margins of one row) | sign-off goals |
| partition size | 17,000 cells (estimate) | 20,964 synthesized at STAGE_DEPTH 2 | sign-off size check |
| top size | 13,000 cells of its own (estimate) | 7,676 synthesized; 88,625 cells over both levels | sign-off size check |
| static IR drop at 1.25 times peak | 2% in all, partition 0.6% and top 1.0% at peak | at peak: partition 0.018% VDD and 0.025% VSS below its pins; top 0.63% VDD, 0.84% VSS, 0.48% VDD_UP fed at its north edge taps (partitions at 37.42 mW each, 162.0 mW in all); along the partitions' pins 0.0079% (own check) | whole sign-off runs, partition-ir |
| bank off, no unknown past the clamps | none | isolation structure of the final netlists passes (788 clamps, no cell between a bank output and its clamp); the four-state run with the upper bank forced unknown passes (3,641 events checked) and reads STATUS 0x0 after the power-down by bank_en and 0x8 after the rail drop, as the model has it | tests/isonet, iso-final |
| spare cells | about 1% of the cells, no cell farther than about 200 um from a cluster | partition 288 cells in 18 clusters (1.1%), farthest cell 203 um; top 472 in 31 (about 4%, set by the reach along a 6.9 mm strip), farthest 246 um, over the aim | runs/spares_tcf_part.rst, runs/spares_tcf_top.rst |
| antennas, kit's stricter deck | release aim: at most 90% of the limit (a margin for the chip's wiring) | worst cumulative ratio 159.91 of 200 (79.95%), in the partition's GDS and in its copies on the top's | tests/antenna.mk |
| flow against sign-off | release aim: the flow's final timing within 50 ps of sign-off's setup (slow) and 20 ps of its hold (fast) | in func, flow / sign-off: partition setup +0.269 / +0.274 ns, hold +0.050 / +0.045 ns; top setup +0.840 / +0.837 ns, hold +0.084 / +0.078 ns | final stage, whole sign-off runs |
| mutants | 26 of 30, 14 of 20 (85% and 70%) | partition 28 of 30 and 20 of 20 with its own bench through a mark (25 of 30 and 19 of 20 by the top-level bench alone, which is what binds at a release); top 27 of 30 and 17 of 20; the 49 hand-made mutants of the rail_lost logic all caught | whole sign-off runs, rail-mutants |
| stuck-at test coverage | release 1.4 aim: at least 98% at the flat top and at the partition alone (specification, section Test) | not met: flat top 94.90% test coverage and 92.44% fault coverage with 13,274 patterns; partition alone 94.55% and 92.37% with 3,179 patterns; short by the logic seen only through the SRAMs, as in release 1.4 (runs/release_1_4.rst) | atpg-current on release 1.9's final netlists |
| density, partition | the kit's rules: Activ 35 to 55% and 25 to 65% a window, GatPoly 15% or more, Metal1 to Metal5 35 to 60% and 25 to 75% a window, TopMetal1 25 to 70% | filled: Activ 35.96% (least window 35.60%), GatPoly 18.54%, Metal1 41.69%, Metal2 33.20% (least window 30.86%), Metal3 36.15%, Metal4 41.67%, Metal5 39.88%, TopMetal1 34.53%. Not met alone: M2.j (Metal2's global minimum) and TM2.c (TopMetal2, the top's layer) | runs/density_tcf_part.rst |
| density, top | the same, TopMetal2 25 to 70%, over the filled die with the partitions in place | Activ 34.27%, GatPoly 18.89%, Metal1 40.58%, Metal2 36.12%, Metal3 36.39%, Metal4 41.80%, Metal5 37.54%, TopMetal1 33.78%, TopMetal2 43.81%. Not met: the global Activ minimum (signoff/pending); every window rule met | runs/density_tcf_top.rst |
| timing with the fill in | fill takes at most 50 ps of setup at the partition, 100 ps at the top, 10 ps of hold, no slack below zero | not met, both on the pending list. Fill taken as ground: partition at most 30 ps of setup (in func at the typical corner, +0.642 to +0.612 ns; +0.274 to +0.268 ns at the slow corner), within the budget, but 18 ps of hold at the slow corner (+0.236 to +0.218 ns), while the worst hold gains (+0.045 to +0.065 ns); top by the views at most 103 ps of setup, in func at the slow corner (+0.838 to +0.735 ns), over the budget by 3 ps, and no hold (worst +0.074 ns after fill); flat +0.656 to +0.630 ns and +0.045 to +0.065 ns | make fill-timing (runs/fill_timing_tcf_part.txt, runs/fill_timing_tcf_top.txt) |
| top's STIL program on its netlist | the whole set once | not run on release 1.9's netlist (it passed on release 1.3's in release 1.5) | make -f tests/stil.mk stil-sim-whole |
| coverage | 90% of lines and branches | partition 100% of lines and branches with its own bench (98.8% and 97.6% by the top-level bench alone); top 99.2% and 98.1% | whole sign-off runs, CI |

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

The test command is `make ci` (run by `.ci/run`). It runs the sign-off command on both
levels for the sources, bench, coverage and mutants, the bench in five long runs (stalls
of 2^20 + 64, 1,600,000 and 2,700,000 cycles, a stall after which a busy channel that
held events at the mark keeps receiving them, and evt_ready high one cycle in 850 while
the queues are full), the partition's flow through global placement with its checks and an equivalence proof,
the floorplan and scan rules of the placed partition, the early sign-off of both levels,
the project's four-state and isolation checks, the test generator's own cases, the
stuck-at patterns of the placed partition with the planted failures of the pattern
simulation, the fault sample and the STIL read-back, the STIL scripts on a hand-made
set, and the own TopMetal2 deck on its planted cases, and ends with a count of steps
passed and failed. The partition's sign-off runs the
top-level bench and, as an extra bench, tb/tcf_part_tb.sv, which drives tcf_part alone and
steps cap_time forward so that the head stage marks within a few hundred cycles. On a fresh clone of commit f499eb1 it passed 24 steps in 36 minutes,
beside other runs on the machine.

| command | result |
|---|---|
| `make final views LEVEL=tcf_part` | the routed partition (build/tcf_part/final) and its LEF and Liberty views |
| `make final check LEVEL=tcf_top` | the routed top (build/tcf_top/final) on the partition's views and GDS, and its floorplan rules |
| `make loop LEVEL=tcf_top LOOP_STAGE=final` | both levels timed flat with sign-off's netlists and parasitics in every mode at every corner, with the verdict |
| `make spare-table LEVEL=...` | the table of the level's spares under runs/ |
| `make signoff` (`SIGNOFF_RECORD=1` to record the whole runs' figures) | both levels from their sources to GDS, the fill of both levels, the sign-off command on the partition, the top and the filled partition and top, the density tables, the timing with fill, the stuck-at patterns, and all own checks |
| `make handoff` | release 1.9's hand-off of both levels in build/handoff: the filled layouts (database, DEF, GDS) with each level's density table, the views (LEF, Liberty, netlists, SPEF, SDC by mode, UPF, pin orders), the filled layouts' drop reports, the isolation report, the bank-off netlist run's log, each level's stuck-at STIL program, test report and fault list, and a manifest |
| `make -f tests/tests.mk long-stall` | the bench run past an evt_ready stall of 2^20 + 64 cycles in the simulator (about 6 minutes) |
| `make -f tests/tests.mk band-stall marks-stall` | the same past stalls of 1,600,000 cycles (about 9 minutes) and of 2,700,000 cycles with lone edges every 400,000 cycles (about 15 minutes) |
| `make -f tests/tests.mk fresh-stall rare-ready` | the bench with fresh events joining a busy channel that still holds the events of a stall of 1,251,581 cycles, past a mark (about 9 minutes), and with evt_ready high one cycle in 850 for 2,200,000 cycles while the queues are full (about 15 minutes) |
| `make -f tests/tests.mk rail-mutants rail-mutants-planted` | the 49 hand-made mutants of the rail_lost logic, each run in the bench until a run fails, and the same seen to survive a run without a rail drop |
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
| `make fill fill-timing LEVEL=tcf_part`, then the same with `LEVEL=tcf_top` | the level's fill (build/LEVEL/filled: database, DEF and GDS) and its timing before and after fill in every mode and corner (runs/fill_timing_NAME.txt) |
| `make -f tests/density.mk density-table density-table-planted LEVEL=... GDS=... TOPCELL=...` | the kit's density deck on a filled GDS with every window reported, and the level's density table (runs/density_LEVEL.rst) |
| `make signoff-top-extra` | the filled top's whole sign-off run with the kit's extra rules and `--record` (hours; outside make signoff) |
| `make -f tests/stil.mk stil-sim-whole` | the top's whole STIL program applied cycle by cycle to its final netlist (about 90 minutes; outside make signoff) |
| `make -f tests/drc.mk own-deck-planted` | the own TopMetal2 deck (rules/topmetal2_wide.drc) on six drawn cases, three that break the kit's rule TM2.bR and three that keep it, each judged (in CI) |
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

- The filled top's global Activ minimum, on the pending list (figures in the table
  above). Each partition brings more than 35%, and the top's own area,
  standard-cell rows and the channels between the partitions, far less, since the kit's
  3.4 um squares and the project's added Activ find little room there between the wells'
  edges, contacts and poly. The rule is the chip's global minimum, which the chip's own
  fill adds to.
- The fill costs more slack than the specification's budgets at both levels (figures in
  the table above), make fill-timing fails on both, and both misses stand on the pending
  list. At the top the setup cost is over the budget by 3 ps, in func at the slow corner
  with 0.735 ns left, and no hold is lost; in the partition the hold cost falls at the slow
  corner, where 0.2 ns is left, while the worst hold, at the fast corner, gains. On release 1.6's layouts a wider fill
  spacing on the long nets' own layer (1.5 um) brought the top's setup cost from 134 to
  120 ps; it is not in the fill.
- The stuck-at test coverage misses the aim of 98% at both levels (figures in the table
  above). The SRAMs are black boxes to the test, so the logic that drives
  their inputs is seen only through them and the logic behind their read data needs
  values the tester cannot set (release 1.4's analysis, runs/release_1_4.rst). Observe
  points on the macros' inputs and a test-mode bypass of their read data would bring both
  levels to about 99%; they are not in releases 1.6 to 1.9, whose changes are mends.
- The redundant faults are proved by the project's own generator on its frame model;
  random patterns and the fault sample agree, but no other tool has proved them.
  Compaction is by reverse-order fault simulation only, so the top's set is large
  (see the table above). The top's whole STIL program has not been run on release 1.9's
  netlist; make signoff runs its first 400 patterns.
- The SRAMs' arrays are not tested: the block has no memory BIST, and the stuck-at
  patterns treat the macros as black boxes. There is no transition-fault test.
- No scan path of either netlist inverts, so the STIL programs' inversion marks are
  checked on the hand-made set alone. The second STIL reader is the Semi-ATE parser, an
  early release; no tester's STIL reader has read the programs (runs/test_program.rst).
- The core domain's reset synchronizer gates its output stage, so sign-off's crossing
  check does not take that stage as the second of its chain; it stands in the top's
  configuration as a crossing of scheme other with its reason, printed as not verified.
  The bench's reset runs check its behaviour.
- At the top the spares are about 4% of the cells, not 1%, and the farthest cell from a
  cluster's centre lies over the aim of about 200 um, as does the partition's, by a little
  (figures in the table above).
- The partition alone does not meet M2.j (Metal2's global minimum) nor TM2.c
  (TopMetal2, the top's layer) in its density table: the SRAMs, 38% of its area, keep
  their own Metal1 to Metal4.
- The fill's spacing to other metal is 0.6 um on Metal1 to Metal4 against the kit's 0.42,
  and the Activ fill's margins are 0.1 to 0.6 um over the kit's: closer fill was not
  drawn. The sign-off's extractor leaves fill out, so sign-off times the filled layouts as
  the unfilled ones; the timing with fill is the project's own (fill taken as ground).
- The top's DRC with the kit's extra rules runs outside make signoff (`make
  signoff-top-extra`), and has not been run on releases 1.6 to 1.9; on release 1.5's fill
  its decks extra0 and extra4 had not ended after 100 minutes on one thread each.
- make signoff (SIGNOFF_RECORD=1) ran on release 1.9 as one command in the working tree
  at commit 031b5e7, in 265 minutes with a CI run beside it for 90 of them, and ended with
  54 steps passed and 3 failed (runs/release_1_9.rst): the two fill timing checks, as
  listed above, and the top's fault sample, whose simulation shards stopped at their time
  limit of 3,600 s each before the end. Started again beside a CI run, its
  slowest shard had simulated 8 faults in about 30 minutes, and it had not ended when this
  was written; it stands as not passed, a listed miss of release 1.9. make handoff and `signoff run
  --release` were not run.
- Surviving mutants, which the benches do not catch: at the top, an input clamp's enable
  stuck open (twice), which no port can show while the bank is off because its clock is
  stopped and its reset held; the joint clear's test-mode select stuck in functional
  mode, which only scan mode shows (the bench runs no scan); `eligible_front` left out of
  `waiting`, and the hold register following wm_live while a channel is pending, which
  change hd_wm only in cycles where the merge's registered copy and the head registers
  seem to hide it (traced on the waveform, not proved); and the
  register slice's read word loaded in every cycle, which no read shows. In the
  partition, an age counter bit stuck at 1, which still reaches its limit after 8 cycles
  (the sign-off's prover does not settle it), and a term of the banks' read-grant
  rotation, which shows only with two channels of one bank urgent at turn offsets 2 and
  3, which only a mark's cycle can bring about and the partition's bench has not reached.
  The logic of the mark needs over 1.1 million cycles in the top-level bench, so its
  mutants are caught by the partition's own bench (tb/tcf_part_tb.sv), which steps
  cap_time forward; by the top-level bench alone the partition's score is 25 of 30,
  under the bar that a `--release` run applies.
- The bench's rail_lost model takes the synchronizer's depth as the interface document
  gives it, and sweeps the races of a STATUS clear and of a bank_en clear against a rail
  drop in WAKE only; drops in ON are single cases and random ones. The bench does not
  check that hd_wm after a WINDOW rise holds the other partitions back no longer than the
  new window needs; the check that no event leaves late applies in sparse traffic only.
- While events of a long stall remain, the model judges no order at all, also among the
  events captured after it; only the check that no event leaves before the release
  latency allows guards those. In +test=rare_ready an idle ready cycle counts as a miss
  only when an event captured at least 64 cycles before it leaves later.
- The events of a long stall leave at one per cycle with a few idle output cycles where a
  bank's read port serves old and fresh reads in turn: 1 to 3 in the bench's stall runs
  (runs/release_1_8.rst), up to 2 in the partition's own bench.
- The partition's views read the merge loops that leave and re-enter one partition
  more pessimistic than flat timing (runs/correlation.rst); the top's sign-off by the
  views is the safe side, and flat timing with sign-off's parasitics (`make loop`) is the
  check of the paths between the levels.
- The flow's extractor reads more capacitance a net than sign-off's on the same layout,
  so the flow's final timing of the top can be more pessimistic than sign-off's, within
  the 50 ps aimed at (figures in the table above).
- The kit's rule TM2.bR is checked by the project's own deck, whose two forms follow the
  rule's text: the kit's deck, run as installed, marks a narrower line beside a wide one
  but not two wide lines that face each other, which is how release 1.8's straps broke the
  rule unseen. The own deck is held to six drawn cases and, on the top's GDS of releases
  1.8 and 1.9, to the 13 known pairs and to none; it has not been compared with any other
  implementation of the rule.
- The top's global route stage moves repeaters that stand more than 100 um outside the
  box of their nets' pins; a repeater that stands within that reach but still far along
  a net is left as repair placed it.
- The top's synthesis reads the partitions' port budgets, not their layout's view. Its
  report lists the partitions' rst_n as its worst endpoints, since synthesis leaves the
  reset's net unbuffered for the layout's reset trunk; sign-off meets them.
- The top's sign-off drop analysis draws each partition's current at one node; the drop
  along the partitions' own TopMetal1 pins is the project's `partition-ir` check.
