=================================================
Timing capture front-end: design review
=================================================

The plan was reviewed before design work for faults that a concrete case can show, in
ordinary operation, at limits, errors and mode changes, and in its budgets. Findings R1 to
R11 come from the first review. S1 to S6 come from a second review of the fixed plan. F1 to
F7 come from a review of the floorplan as derived again at RTL freeze (specification,
section Floorplan), worked against the requirements alone. No requirement was eased. Bench runs are named by the plusarg of the testbench tcf_tb.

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
       ts[2:0] as (f + skew[2:0]) mod 8, which is exact because skew[2:0] comes from a
       copy of the skew register's low bits that changes only while the channel holds no
       event.
     - test=skew with skews of every residue mod 8, lost and level checked against the
       model. test=stall. Assertions that the copy never changes while its channel holds
       an event and equals the skew register's low bits when an event is formed.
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
       is pending and no eligible event waits in the head stage. hd_wm shows the hold
       register only while a channel is pending or such an event waits.
     - test=long_idle, outside sign-off's set (1.05 million idle cycles, then across the
       2^21 wrap of the time base).
   * - S2
     - A channel that is disabled, given a new skew and enabled again before it drained
       never loads the new skew, because its skew register loaded only while disabled and
       drained.
     - serious
     - An effective enable falls with the enable at once and rises only when the channel
       holds no event. The skew register follows cfg_skew while the enable port register
       is low, so it holds the SKEW value in place at the enabling write.
     - test=skew with a disable, a skew write and an enable while events are queued.
       Assertion that the skew register holds while the enable port register is high.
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
   * - F1
     - The three north edge straps lie side by side on TopMetal2, the kit's top layer,
       with VDD outermost. A chip strap that reaches a VSS tap (23.5 um inside the edge)
       or a VDD_UP tap (40.5 um inside) must cross the VDD strap on the same layer, so
       only VDD's taps are reachable, and those stop 6.48 um short of the edge.
     - serious
     - Each tap is a 10 um stub from its strap to the die's edge, and the straps north of
       it leave a gap of 3 um at each side. The pieces of a strap stay joined through the
       grid's TopMetal1 stripes under them. The drop analysis feeds each rail at its
       stubs, 3 um inside the edge.
     - The top's whole sign-off run on the layout of commit 98d76a7 (grid, lvs, drc, ir),
       runs/tcf_top_outline.rst.
   * - F2
     - The top's share of the drop (1.0%) is not shown for the new straps: a 12 um
       TopMetal2 strap fed at five taps drops about 0.44% along its end share on VDD and
       VSS alone (12.9 mA over 0.82 ohm, halved).
     - moderate
     - The drop is measured by sign-off on the routed top with the partitions' own power,
       fed at the stubs, and by the partition-ir check along the partitions' pins.
     - The top's whole sign-off run (ir), make -f tests/tests.mk partition-ir,
       runs/tcf_top_outline.rst.
   * - F3
     - The worst cut of the north strip was derived for the first plan (a 169 um cluster,
       a 60 um strip, slices over their clusters, 0.48 um tracks). The merge now spans the
       clusters of u_part1 and u_part2 with slices 1 and 2 beside it, the east-west
       tracks are 0.42 um apart, and the strip's 44 rows follow global routing, which the
       specification did not say.
     - moderate
     - The specification gives the strip's history and the measured cut. The floorplan
       check takes the track pitch from the floorplan's track grid.
     - make check LEVEL=tcf_top: 308 long wires at x = 2,310 um against 554 tracks at
       70%. Global routing with no gcell edge short of tracks (runs/tcf_top_outline.rst).
   * - F4
     - The merge loop's budget contradicted itself. The specification estimated 5.9 ns
       and a 1.9 ns margin while its own breakdown summed to 8.01 ns, the constraints split
       the loop 1.3, 5.4 and 1.633 ns with the uncertainty counted twice, and the
       interface gave 1.0, 5.58 and 1.5 ns. A partition at its budget and a top at 6.0 ns
       would miss the loop by 0.6 ns.
     - moderate
     - One split in the constraints, the interface and the specification: 1.05 ns from
       the clock to the head pins, 5.65 ns for the top and 1.383 ns from hd_pop to the head
       registers, with the uncertainty once. The loop as a whole is timed flat across
       both levels.
     - make loop LEVEL=tcf_top LOOP_STAGE=final with sign-off's parasitics: +0.409 ns,
       the top's share at most 5.64 ns (layout of commit 98d76a7).
   * - F5
     - The partition's sample budget assumed about 20 um of wire and 0.5 ns from the top's
       port budget to its pin. The south strip's wires run up to 35 um up and 180 um
       along it from the buffers beside the clamps, about 0.6 ns at the slow corner.
     - minor
     - The partition's sample input delay is 4.0 ns, and the specification describes the
       south strip's window and clamp fence as built.
     - The partition's and the top's whole sign-off runs (slack), runs/tcf_top_outline.rst.
   * - F6
     - The SRAM read table took the scan flop's setup as 0.30 ns (0.33 ns in the Liberty
       at the clock slews in question) and quoted a slack from the first outline.
     - minor
     - The table gives 0.33 ns and 0.80 ns left, and the slack of the routed partition.
     - The partition's whole sign-off run (slack); the flow's final timing, 0.49 ns.
   * - F7
     - Figures of the outline did not add up: the core is 1,669.92 um wide, not 1,670.4;
       the clusters are 1.5 times wider, not twice; the partition area section still used
       1,540 by 930 um; the core stands 13.44 and 13.92 um from the die's ends.
     - minor
     - Restated in the specification.
     - build/tcf_part/die.sh and build/tcf_top/die.sh, written by the floorplan.

