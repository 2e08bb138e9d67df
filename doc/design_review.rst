=================================================
Timing capture front-end: design review
=================================================

The plan was reviewed before design work for faults that a concrete case can show, in
ordinary operation, at limits, errors and mode changes, and in its budgets. Findings R1 to
R11 come from the first review. S1 to S6 come from a second review of the fixed plan. No
requirement was eased. Bench runs are named by the plusarg of the testbench tcf_tb.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 30 23

   * - no.
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - A queued event needs 34 bits (timestamp 24, mask 8, level, lost), and the SRAM word
       has 32. The lost mark must stay with its event, and the level cannot be recomputed
       after a drop.
     - serious
     - The queue word holds lost, level, mask and ts[23:3]. The head stage rebuilds
       ts[2:0] as (f + skew[2:0]) mod 8, which is exact because the skew register loads
       only while the channel is disabled and holds no event.
     - test=skew with skews of every residue mod 8, lost and level checked against the
       model. test=stall. Assertion that the skew register never loads while its channel
       holds an event.
   * - R2
     - The watermark relied on a latency bound that queueing removes. evt_ready low for
       2,000 cycles fills the queue of u_part0 channel 0 (ts 800 to 1,816), with one event
       at ts 1,200 in u_part1. When pops resume, channel 0's head buffer runs dry, u_part0
       shows no head and a watermark near 16,000, and the event at 1,200 leaves ahead of
       45 earlier ones.
     - serious
     - L bounds the way to the head buffer only for events written while the buffer has
       room. A channel with backlog and an empty head buffer is pending, and while any
       channel is pending the partition releases nothing and holds hd_wm.
     - test=stall with one full queue and a sparse event in another partition, order
       checked by the model.
   * - R3
     - With two head buffer entries one channel delivers at most two events in three
       cycles, because a slot turns over in three. A single channel with an edge in every
       word fills its queue in about 400 cycles and then loses a third of its events. The
       64-channel workload hides this.
     - serious
     - Three or more entries per channel, reads in flight counted. The throughput goal
       takes the least figure over all throughput runs.
     - test=single and test=workload print FIGURE out_events_per_kcycle, and the goal
       bench_min_out_events_per_kcycle holds the least to 1000.
   * - R4
     - With evt_ready registered at the port, the output either shows a transferred
       event again (a duplicate) or must drop valid after each transfer (500 events per
       1,000 cycles).
     - serious
     - evt_ready drives the output register's load and skid select directly, within
       3.88 ns. Only the registered has-room flag enters the pick.
     - test=random with random evt_ready, duplicates and losses checked by the model.
       Throughput figure of test=workload.
   * - R5
     - The divider sat in the configuration reset, which is released on the clock it
       makes. With the gate closed in reset, cfg_clk never ticks and the domain never
       leaves reset. With it open, the first cfg_clk cycle lasts 8.333 ns against
       16.667 ns timing.
     - serious
     - Divider and cfg_phase run on core_clk and are cleared only while both resets are
       low, with the gate closed then. The configuration reset is released at a cfg_clk
       edge.
     - test=resets: configuration reset alone in mid-traffic with an access in the first
       cfg_clk cycle after it, and power-on with the resets released in either order.
   * - R6
     - The configuration reset cleared the window and the bank enable in mid-traffic.
       With the skew range of the first plan, window 400 and skew -400 on u_part0
       channel 5, an event X at ts 8,000 in u_part1 is released as soon as the window drops
       to 0, and Y at ts 7,992, still in staging, leaves after it. A software decrease
       does the same.
     - serious
     - Register contents are on the core reset, and the configuration reset clears only
       the AXI slave. A window decrease reaches the watermark only after L cycles.
     - test=resets with a configuration reset in mid-traffic and negative skews.
       test=window with a decrease in mid-traffic. Order checked by the model.
   * - R7
     - Isolation lags a fall of rail_good by the synchronizer, and WAKE had no exit but
       its timer. A drop in WAKE then went unisolated for up to 19 cycles. Unknown values
       from the bank would reach the merge and corrupt the lower bank's stream.
     - serious
     - WAKE leaves for OFF when rail_good is low or bank_en is cleared. "Timing capture
       front-end: integration notes", section Power sequencing, requires rail_good to
       fall at least four core cycles before VDD_UP leaves its range (1.08 V).
     - test=bank_cycle with rail_good falling in WAKE and in ON. test=bank_off. The
       four-state netlist run with the bank forced unknown from the cycle isolation
       asserts.
   * - R8
     - At the west edge of u_part1's pin cluster the north strip carried a head bus (65),
       a 288-bit slice bus, the register bus (72) and cap_time (21), about 358 wires
       against 333 Metal3 and Metal5 tracks of a 70 um strip. The cluster held 401 pins in
       169 um.
     - serious
     - Skews narrowed to signed 8 bits (plus or minus 128 samples) and the window to
       8 bits. Each register slice is placed above its partition's pin cluster, and the
       strip height follows the count of long wires at the worst cut, at 70% of the Metal3
       and Metal5 tracks: 32 rows (121 um) for 297 wires.
     - The floorplan rule script counts the long wires at every cut of the placed top.
       Global routing over the merge needed more: with a 44-row strip, 16 rows of it
       free over the pin clusters, no gcell edge is short of tracks and detailed
       routing ends with no violation (commit e8cfd14).
   * - R9
     - With a 70 um north and a 20 um south strip the top's logic would sit near 30%
       utilization instead of 56%. Under the 6:1 shape the partition's width fixes the
       height left for the strips.
     - serious
     - Die, partition aspect and strip heights are derived together from the first
       synthesis. The top's logic stands in fenced regions in the north strip, and its
       utilization is counted over them. The strip between the fences is left to the
       wires. The south strip holds only sample buffers and input isolation.
     - The floorplan rule script on the placed partition (in CI) and on the placed top.
   * - R10
     - Peak write activity lasts only while the queues fill (about 550 cycles, with 16
       events offered, 4 written and 0.25 delivered per partition each cycle). Averaged
       over a long run, the IR check would see about a ninth of the SRAM write current.
     - moderate
     - The power window is the fill, from the first write to the first drop at a full
       queue, passed to the power settings as FIGUREs that the workload prints.
       Throughput is counted in the saturated part.
     - Sign-off power and IR at both levels with the fill window.
   * - R11
     - An overflow clear driven by a cfg_clk register lasts two core cycles. A flag
       set in the first is erased by the clear in the second.
     - moderate
     - The clear is a single core-cycle pulse, and a set in that cycle wins.
     - test=axi with an overflow set in each of the two core cycles of a clear.
   * - S1
     - After more than 2^20 core cycles (8.7 ms) without a release, a held watermark lies
       2^23 samples or more behind the live time. The modulo compare then misreads it, and
       the merge order fails.
     - serious
     - The hold register follows the live watermark in every cycle in which no channel
       is pending and no released event waits. hd_wm shows the hold register only while
       a channel is pending.
     - test=long_idle, outside sign-off's set (1.05 million idle cycles, then across the
       2^21 wrap of the time base).
   * - S2
     - A channel that is disabled, given a new skew and enabled again before it drained
       never loads the new skew, because its skew register loaded only while disabled and
       drained.
     - serious
     - An effective enable falls with the enable at once and rises only when the channel
       holds no event. The skew register loads in that cycle.
     - test=skew with a disable, a skew write and an enable while events are queued.
       Assertion on the skew register's loads.
   * - S3
     - A quiet channel whose head buffer ran empty counted as pending until its read
       returned. Each lone event then stopped its partition's releases for three cycles.
     - serious
     - L covers the read into the head buffer, empty buffers are read first, and a
       channel is pending only with backlog.
     - test=quiet, in which no event may be lost.
   * - S4
     - A reset asserted asynchronously alone cleared its domain between two edges of the
       other. A core reset in the middle of a configuration access left a half-done
       write, and a configuration reset aborted the slave while the core side acted on
       it.
     - serious
     - A lone reset is asserted synchronously through its two-stage synchronizer, whose
       flops are cleared asynchronously only while both resets are low.
     - test=resets with each reset alone in mid-traffic and an access in the first cycle
       after it.
   * - S5
     - A channel idling high in the upper bank reported a false edge at the first word
       after power-up, because that word was compared with a last sample reset to 0.
     - serious
     - Each channel keeps a flag that its last sample exists. The first valid word after
       a reset only loads the last sample.
     - test=idle_high. test=bank_cycle.
   * - S6
     - AXI writes accepted while the core domain was in reset were acknowledged with OKAY
       and lost.
     - moderate
     - Ready stays low while the core domain is in reset, and an access performed in
       reset gets SLVERR.
     - test=axi. test=resets.
