Release 1.6: four port defects mended, both levels laid out again
==================================================================

Release 1.6 mends four defects seen at the ports of tcf_top, moves release 1.3's rail_lost
flag from its ECO patch into rtl/, and lays out both levels again from that RTL, with the
fill of release 1.5. The specification's section RTL freeze lists the RTL's changes since
the freeze. Release 1.3's ECO (eco/status_rail_lost.patch, flow/tcf_top/eco_rail_lost.tcl,
signoff/tcf_top_eco.toml) and the partition's old route patch are no longer built; they
run at commit 1359db5.

The defects
-----------

Each defect has a test in the project's bench, checked by the reference model, that fails
on the unmended RTL and passes on release 1.6's (commit a821a03 adds the tests, 5a6e5b0
mends the RTL). The failures below are from the bench on the unmended RTL.

.. list-table::
   :header-rows: 1
   :widths: 20 25 30 25

   * - defect
     - test
     - on the unmended RTL
     - mend
   * - a WINDOW rise with events in flight breaks the time order
     - +test=window: all 64 channels, skews 0 to 40, about 0.85 events a cycle, WINDOW
       written 200 and 10 in turn
     - ``out of order: ch 46 ts 3817 ... after ts 3829`` at the first rise (22 of 22
       seeds)
     - the head stage releases a group head only when it is not later than the
       watermark of the cycle before; only such heads count as waiting
   * - no drain for about 2^20 cycles after an evt_ready stall over 2^20 cycles
     - +test=long_stall (outside the sign-off bench's twelve runs; make -f
       tests/tests.mk long-stall): a stall of 2^20 + 64 cycles
     - ``157 of 159 events queued in the stall still held 836 cycles after evt_ready
       rose``
     - a timestamp 2^22 samples or more ahead of a watermark reads as earlier, in the
       groups and in the merge (half range there against a watermark held far behind)
   * - a SKEW write after the ENABLE write is applied while held events drain
     - +test=skew: channels 9, 26, 43 and 60 hold events, are disabled, get SKEW 5, are
       enabled and get -2; the upper bank's power-up with SKEW writes at W + 15 and W + 17
     - ``unexpected event ch 26 ts 95142 ... next expected ts 94973`` (skew -2, not 5);
       the W + 17 write applied on ch 45
     - the skew register follows cfg_skew only while the enable port register is low
   * - AXI handshakes one or two core cycles after the core domain entered reset
     - +test=resets: 28 lone core resets swept across the access cycle
     - ``AXI handshake at G3, while the core domain is in reset since G1`` (6 of 28)
     - ready is held low from the core reset synchronizer's output (G1), and the core
       domain clears at the next cfg_clk edge, G2, through tcf_reset_sync

The head stage's mend was first tried against the current watermark, as the defect's
report suggested. That variant still broke the order in 7 of 8 seeds of 80 WINDOW rises
(a front moves into its group queue one edge after it becomes eligible), so the release
compares with the watermark of the cycle before, kept as a registered due flag per group.
A plain 2^22 rule in the merge broke the order after a 700,000-cycle stall, inside the
specification's ordered range, because a draining partition shows its hold register far
behind the capture time; the merge keeps the half-range compare against such a
watermark. Stalls whose length modulo 2^21 cycles lies between 1,572,864 and 2,097,152
cycles can still hold the stream for up to 2^19 cycles, as the specification's section
Long evt_ready stall states: an event 2^24 samples old cannot be told from a fresh one.

The sign-off configuration's figures that disagreed with the constraints were set to
theirs: the sample ports' input delay is 4.0 ns, and the comment on hd_pop gives the top's
5.65 ns; the UPF's comment on the bank clock gate now says that it opens on entry to
WAKE, one cycle before isolation releases (commit cc56eca).

Layout
------

The partition's RTL grew by about 1% (20,026 synthesized cells against 18,913). With the
repair allowance of 8% its die came to 1,602,032 um2, over the specification's goal of
1,600,000 um2, so the allowance is 7%: the partition is 1,697.76 by 937.44 um
(1,591,548 um2, 248 rows) and 52.5% placed (floorplan check). Its height gave the top's
core 300 rows, an even count, so VSS and not VDD runs along the core's north edge; the
first top floorplan then failed the grid's connectivity check (PSM-0069, the VDD edge
strap with no TopMetal1 stripe under it). The north edge straps now take the edge's rail
first. A row more in the partition would have kept VDD there, but it put the die at
7,909,550 um2, over the goal of 7,900,000 um2. The top's die is 6,865.92 by 1,144.32 um
(7,856,810 um2). The reset trunk now finds the core reset's driver from u_part0's reset
pin, since its synthesized name moved with the RTL.

The core domain's reset synchronizer gates its output stage, which sign-off's crossing
check reads as a first stage of its own reached by the joint clear. Two other structures
were tried and dropped: an output stage cleared by the synchronized joint clear delayed
the release after both resets by a cycle (every bench run failed on it), and a third
register holding the stage did not change the check's reading. The stage stands in the
top's configuration as a crossing of scheme other, with its reason; sign-off prints it
as not verified.

The partition routed with no router violation and no patch: its sign-off DRC, with the
kit's extra rules, found nothing (drc 3 of 3 items).

Sign-off
--------

Whole runs with --record, each on the layouts built in the working tree at commit
dbf0699 (runs/signoff.csv):

.. list-table::
   :header-rows: 1
   :widths: 22 40 19 19

   * - configuration
     - verdict
     - setup
     - hold
   * - tcf_part
     - SIGNOFF PASS, 30 passed (drc with the extra rules 3 of 3, lvs 10 of 10)
     - +0.260 ns
     - +0.053 ns
   * - tcf_top
     - SIGNOFF PASS, 31 passed (func, bank_off and scan_shift, every corner)
     - +0.858 ns
     - +0.068 ns
   * - tcf_part_filled
     - SIGNOFF PASS, 30 passed (drc with the extra rules 3 of 3)
     - +0.260 ns
     - +0.053 ns
   * - tcf_top_filled
     - SIGNOFF OPEN, 31 passed, open only drc's AFil.g (pending): the global Activ 34.38%
       against 35%; frozen, lvs 10 of 10, the density deck's other rules met
     - +0.858 ns
     - +0.068 ns

Other figures of these runs: power at the workload 36.80 mW a partition and 159.53 mW at
the top; static drop at peak 0.024% in the partition and 0.83% at the top's worst rail;
mutants 26 of 30 and 20 of 20 in the partition, 27 of 30 and 18 of 20 at the top; lines
and branches 100% at both levels; 84,834 cells over both levels; output rate 1,000
events per 1,000 cycles.

The flow's final timing against sign-off, func: partition setup +0.262 / +0.260 ns and
hold +0.053 / +0.053 ns; top setup +0.799 / +0.858 ns (59 ps pessimistic) and hold
+0.072 / +0.070 ns.

Own checks
----------

Run on the same layouts (commands in the README):

* Flat timing of both levels with sign-off's netlists and parasitics (make loop): setup
  +0.540 ns and hold +0.053 ns, worst over three modes and three corners; the merge loop
  +0.871 ns (into u_part3); its planted cut period failed.
* Isolation structure of the final netlists: 618 input and 168 output bits clamped; the
  planted netlists failed. The four-state run with the upper bank unknown: 3,641 events
  checked; the planted clamp enables failed.
* Supply drop along the partitions' pins: worst 0.0077%; its planted layouts failed.
* Scan shift through every chain of both levels (longest chain 1,227 flops); the four-state
  reset runs in three orders; the isolation structure of the RTL.
* The 49 hand-made rail_lost mutants, now on rtl/: all caught.
* The bench past a long stall: PASS in about 350 s in the simulator.
* Floorplan rules: partition 52.5% against 52%, top 55.4% against 56% over its fences.
* Stuck-at patterns of the new netlists (atpg-current, 8 threads): partition alone 94.34%
  test coverage, 92.09% fault coverage, 3,000 patterns in 127 s; flat top 94.72% and
  92.19%, 12,257 patterns in 602 s. Both still miss the specification's aim of 98%, for
  the reasons of release 1.4 (runs/release_1_4.rst).

Fill
----

The fill stage is release 1.5's, unchanged. Density of the filled partition
(runs/density_tcf_part.rst): Activ 36.11%, GatPoly 18.60%, Metal1 40.97%, Metal2 32.88%,
Metal3 35.74%, Metal4 41.63%, Metal5 39.05%, TopMetal1 34.00%; Metal2's global minimum
(M2.j) and TopMetal2 (the top's layer) are not met alone, as in release 1.5.
The sign-off run's density deck on the filled top, the partitions in place: Activ 34.38%,
GatPoly 18.95%, Metal1 39.97%, Metal2 35.88%, Metal3 35.96%, Metal4 41.82%, Metal5
36.90%, TopMetal1 33.35%, TopMetal2 44.94%; only the global Activ minimum is missed, as in
release 1.5 (34.37% there), and it stays on the pending list (runs/density_tcf_top.rst).

Timing with the fill taken as ground (runs/fill_timing_tcf_part.txt,
runs/fill_timing_tcf_top.txt): the partition loses at most 7 ps of setup and no hold.
The top loses at most 134 ps of setup, in bank_off at the slow corner (+1.166 to
+1.032 ns), over the specification's budget of 100 ps, and no hold; its worst slack after
fill is +0.857 ns. The path is the read data from the east register slice to the AXI
slave on cfg_clk, a long net whose neighbours on the layers above and below are filled.
A fill 1.5 um off long nets on their own layer (against 1.0 um) gave 120 ps and was not
kept. The make fill-timing step of the top therefore fails, a listed miss. Both levels
timed flat on the same extractions (make loop): setup +0.540 ns without fill and +0.513 ns
with it (27 ps), hold +0.053 ns and +0.072 ns.

The kit's antenna deck made stricter (tests/antenna.mk) on each level's final GDS: worst
cumulative ratio 159.72 of 200 (79.86%) in the partition, the top's own worst 159.71,
within the release aim of 90%.

Not run or not ended
--------------------

* make signoff on a clean checkout of commit 9900910 with an empty build folder rebuilt
  both levels to the same DEF files as the runs above and ended after 123 minutes with 50
  steps passed and 2 failed: the top's fill timing (the 134 ps miss above) and the
  partition's fault sample, whose bench builder did not find a flop whose simple name the
  netlist writes escaped (sample_valid$_DFF_PN0_, new at the partition's top in this
  layout). The builder is mended in the following commit, and the same fault sample then
  passed on these netlists (1,000 faults, 1,000 agree, 229 s); make signoff was not run
  again. Its sign-off runs ended as above: tcf_part and tcf_part_filled SIGNOFF PASS,
  tcf_top SIGNOFF PASS, tcf_top_filled SIGNOFF OPEN on the pending row alone; the strict
  antenna deck passed on every GDS (79.86%), both density tables and the 13 other steps
  of the pattern lane passed.
* make handoff on release 1.6, make signoff-top-extra (the filled top with the kit's extra
  rules) and the top's whole STIL program on the new netlist were not run.
* Surviving mutants new in this release: in the partition, an inverted equal term of the
  groups' ``ahead`` compare (rtl/tcf_group.sv line 60) is not caught by any bench run;
  at the top, a stuck term of the head stage's fallback pick among due heads (the pick
  by compare names the same group). The older survivors are those listed in the README.
