Release 1.8: exact old events and a mark that follows the wait
===============================================================

Release 1.8 mends two defects of release 1.7's old events after a long evt_ready stall,
and lays out both levels again from the mended RTL. The specification's section Long
evt_ready stall gives the behaviour.

The defects
-----------

Release 1.7 kept one old flag per channel. The mark set it for every channel that held
events, and it was cleared only once the channel's queue and head buffer had been empty.
Every event that reached such a channel in the meantime was old too, so a channel that
kept receiving events stayed old, and its fresh events left as soon as they reached the
front, ahead of the watermark and of earlier events of other channels. The mark needed
2^20 + 2^16 cycles in which hd_valid stood high without an hd_pop. Behind an evt_ready
that rose one cycle in 850 with the queues full, no mark came, the events aged past 1.5 *
2^20 cycles, read as ahead of the watermark, and the stream stopped until they had aged
to 2^21 cycles.

The two new bench runs fail on release 1.7's RTL (commit eb26b0e)::

  fresh_stall: BENCH FAIL: 12848 errors, first: cycle 1253812: ch 20 ts 10030181
    (capture 1253770) transferred at E1253803, early: the watermark of capture time
    1253796 had reached 10030144, 37 samples short of it
  rare_ready: rare ready: 2590 cycles with evt_ready high in the rare phase, 614 took no
    event while one was held
  rare_ready: BENCH FAIL: 14 errors, first: evt_ready high at capture time 1598177 took no
    event, while ch 0 ts 183118 (capture 22892) was held

The model no longer lets a channel's fresh events go unjudged until the channel has been
empty (commit 30b95c6), and the runs after a long stall now feed the channels ordinary
random traffic, so that band_stall and marks_stall fail on release 1.7's RTL as well
(fresh events leaving early). A new check holds every event that is not free to the
release latency: transferred no earlier than E(n+7) (commit d19af88). With its bound cut
by one edge it failed single, window and random.

The mend
--------

Each bank notes, at the mark, every channel's queue write index (old_end, seven flops a
channel behind one clock gate a bank) and keeps a flag while unread old events remain. A
second flag a channel says that the head buffer holds old events only, and while it is
set no fresh event is read into the buffer, so that the front is old exactly while the
flag is set. Events written after the mark are fresh. The group and head stages take old
fronts and old due heads ahead of fresh ones, and the merge picks among the old heads
alone while any is offered, so that the fresh events keep their order. The head stage
marks once its hold register trails wm_live by 18 to 23 units of 2^19 samples (a lag of
1,114,112 to 1,179,648 cycles) while an event waits; the stall timer is gone. The mark
repeats for as long as the events keep waiting, also behind a rarely raised evt_ready.

A per-entry old flag in the head buffers (a count of old events a channel) was tried
first. It cost 1.2% of the partition's synthesized cell area (1,001,500 against 989,110
um2); the flag that holds fresh reads back costs 1.0% (999,304 um2). In the first version
of that flag, with old events still waiting for a pending channel, fresh_stall saw 42 idle
output cycles and band_stall 17 while the stall's events left (the bench allows 16): a
channel whose buffer had just lost its last old event was pending until its fresh read
came back, and nothing moved in the partition meanwhile. Old events now move and are
released also while a channel is pending; they do not touch the hold register, and fresh
events still wait.

Tests
-----

The simulator, each run alone from the make targets (tests/tests.mk), on the RTL of
commit 0e94322 with the bench of commit 30b95c6 and after:

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - run
     - release 1.7's RTL
     - release 1.8's RTL
   * - +test=fresh_stall, stall of 1,251,581 cycles, then a busy channel 0
     - 12,848 errors, events early and out of order
     - passed: 165 events out 166 cycles after the rise, 1 idle cycle; 16,038 later events
       judged in order and against the release latency
   * - +test=rare_ready, evt_ready one cycle in 850 for 2,200,000 cycles
     - 614 of 2,590 ready cycles took nothing
     - passed: none of the 2,590 ready cycles missed; 2,122 events out in 2,123 cycles once
       evt_ready stayed high, 1 idle; 996 later events judged
   * - +test=long_stall, 2^20 + 64 cycles
     - passed
     - passed: 159 events in 160 cycles, 0 idle
   * - +test=band_stall, 1,600,000 cycles
     - fresh events early
     - passed: 159 events in 161 cycles, 2 idle
   * - +test=marks_stall, 2,700,000 cycles with edges every 400,000
     - fresh events early
     - passed: 177 events in 181 cycles, 3 idle

The sign-off bench's twelve short runs pass in the simulator and in Verilator.

The partition's own bench, tb/tcf_part_tb.sv (commit 99e1e84), drives tcf_part's ports
and steps cap_time forward by 2^16 a cycle with hd_pop low, so that a mark comes within a
few hundred cycles. It checks that exactly the events held at the mark leave with hd_old
high, the others in time order and not ahead of the watermark. It runs as an extra bench
of the partition's sign-off and catches the mutants in the mark's logic that the top-level
bench's short runs cannot reach (the old flag of the head buffer, the group queue head's
old flag, the end of the old region in a queue). The partition's mutants went from 24 of
30 to 25 with a probe of the release latency one sample below the watermark (commit
9e1bd7d) and to 28 with that bench.

Layout
------

The partition's synthesized cell area grew from 989,110 to 999,304 um2 (20,964 cells
against 20,408). With margins of three rows, as before, the die size script gave a
partition of 1,710.24 by 948.78 um (1,622,642 um2), over the goal of 1,600,000 um2. Two
trials kept it within the goal with margins of two rows:

.. list-table::
   :header-rows: 1
   :widths: 30 24 24 22

   * - margins, allowance
     - partition
     - placed utilization
     - top's 6:1 die
   * - two rows, 5%
     - 1,699.68 by 941.22 um, 245 rows
     - 53.2%
     - 7,909,548 um2, over its goal
   * - two rows, 4.5%
     - 1,697.28 by 937.44 um, 244 rows
     - 54.0%, outside the floorplan rule
     - within its goal
   * - one row, 6%
     - 1,697.76 by 937.44 um, 246 rows
     - 52.8%
     - 6,865.92 by 1,144.32 um, unchanged

The margins only keep the cells off the pins, and one row (3.78 um) serves. The top's die
is release 1.7's. The top's synthesis then built core_rst_n = test_mode ? rst_n :
domain_rst_n from nand gates in which rst_n reaches the core domain's resets whatever
test_mode holds, and the sign-off's crossing check failed with 878 crossings of rst_n;
release 1.7's netlist, rebuilt at commit eb26b0e, had a mux there and passed. The four
test-mode selects are now kit muxes behind a wrapper (commit 47c43e8), and the check
passes with 17 crossings.

Flow's final timing, func: partition setup +0.269 ns at the slow corner and hold +0.050
ns at the fast one; top +0.740 ns and +0.082 ns. Both routed with no router violation.

Sign-off
--------

Whole runs with --record, each on the layouts built in the working tree at commit
99e1e84 (runs/signoff.csv):

.. list-table::
   :header-rows: 1
   :widths: 22 40 19 19

   * - configuration
     - verdict
     - setup
     - hold
   * - tcf_part
     - SIGNOFF PASS, 30 passed (drc with the extra rules 3 of 3, lvs 10 of 10, mutants
       28 of 30 and 20 of 20, lines and branches 100%)
     - +0.274 ns
     - +0.045 ns
   * - tcf_top
     - SIGNOFF PASS, 31 passed (func, bank_off and scan_shift, every corner; mutants 27 of
       30 and 17 of 20)
     - +0.787 ns
     - +0.095 ns
   * - tcf_part_filled
     - SIGNOFF PASS, 30 passed (drc with the extra rules 3 of 3)
     - +0.274 ns
     - +0.045 ns
   * - tcf_top_filled
     - SIGNOFF OPEN, 31 passed, open only drc's AFil.g (pending): the global Activ 34.27%
       against 35%
     - +0.787 ns
     - +0.095 ns

Other figures of the recorded runs: power at the workload 37.42 mW a partition and 161.83
mW at the top; static drop at peak 0.025% in the partition (VSS) and 0.84% at the top's
worst rail (VSS); lines and branches 99.2% and 98.1% at the top; 88,625 cells over both
levels; output rate 1,000 events per 1,000 cycles. By the top-level bench alone, which is
what a run with --release counts, the partition's mutants are 25 of 30 (under the bar of
26) and its lines and branches 98.8% and 97.6%.

The flow's final timing against sign-off, func: partition setup +0.269 / +0.274 ns and
hold +0.050 / +0.045 ns; top setup +0.740 / +0.787 ns (47 ps pessimistic) and hold
+0.082 / +0.095 ns.

Own checks
----------

make signoff (SIGNOFF_RECORD=1) ran as one command in the working tree, started at commit
47c43e8 (the bench changes of commits 9e1bd7d and 99e1e84 came in while it ran), in 117
minutes, and
ended with 50 steps passed and 6 failed. The whole sign-off runs of tcf_part, tcf_top and
the filled levels failed on the partition's mutants (25 of 30, the top's on levels), and
were run again as above. The other failures were the two fill timing checks and the top's
planted pattern exchange, below. Its steps::

  --- sign-off of tcf_part: FAILED in 1511 s
  --- partition timed before and after fill: FAILED in 36 s
  --- top timed before and after fill: FAILED in 32 s
  --- tcf_top pattern simulation seen to fail on a flipped bit and exchanged flops: FAILED
  --- bench run with evt_ready high one cycle in 850 and the queues full: passed in 791 s
  50 passed, 6 failed

What they showed:

* Flat timing of both levels with sign-off's netlists and parasitics (make loop): setup
  +0.656 ns and hold +0.045 ns, worst over three modes and three corners; the merge loop
  +0.911 ns (into u_part0); its planted cut period failed.
* Timing with the fill taken as ground (make fill-timing), both levels over a budget. The
  partition: setup at most 30 ps (func, typical corner), within 50 ps, but hold 18 ps at
  the slow corner (+0.236 to +0.218 ns) against 10 ps, while the worst hold gains 20 ps.
  The top by the views: setup 200 ps in scan_shift at the slow corner (+20.573 to +20.373
  ns) and 75 ps in func (+0.786 to +0.711 ns) against 100 ps, hold 35 ps in bank_off at
  the typical corner (+0.197 to +0.162 ns). Flat, +0.656 to +0.630 ns and +0.045 to
  +0.065 ns. The extraction match and the planted budgets passed. Both misses stand in
  signoff/pending.
* Isolation structure of the final netlists: 618 input and 170 output bits clamped (788
  clamps); the planted netlists failed.
* Supply drop along the partitions' pins: worst 0.0078%; its planted layouts failed.
* Stuck-at patterns of the final netlists: partition 94.55% test and 92.37% fault
  coverage with 3,179 patterns, flat top 94.90% and 92.44% with 13,351 patterns. The
  partition's patterns simulated serially and with direct loads, its fault sample (1,000
  faults, 1,000 agree), its STIL program read back and read by the second parser, each
  with its planted failure, passed. At the top the patterns simulated (64 serially, all
  13,351 directly, no mismatch), but the planted exchange of two flops showed no
  mismatch: the pair, the first two flops of chain scan_out[19], had different loads as
  well, and their captures followed the exchanged loads. The planted pair now has equal
  loads (commit aeeec0a), and the top's planted run then failed as it must.
* The kit's antenna deck made stricter: 159.91 of 200 (79.95%) in the partition's GDS and
  in its copies on the top's.
* Density of the filled levels: partition Activ 35.96%, the top's die 34.27% (the pending
  AFil.g), every window rule met at the top.
* Spares: the farthest standard cell from a cluster's centre is 203 um away in the
  partition (187 um in release 1.7) and 252 um at the top (259 um in release 1.7, 242 um
  in release 1.6).
* Scan shift through every chain of both levels (longest 1,265 flops), the four-state
  reset runs, the isolation structure of the RTL, the four-state run with the upper bank
  unknown (3,641 events checked), the 49 rail_lost mutants (all caught), and the five
  long bench runs passed.

Not run: make handoff, `signoff run --release`, the top's DRC with the kit's extra rules
(make signoff-top-extra) and the top's whole STIL program on its netlist
(stil-sim-whole).
