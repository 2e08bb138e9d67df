=========================================
Timing capture front-end: specification
=========================================

The design
==========

The front-end sits between the deserializers of a 64-channel logic analyzer and its
deep memory controller. Every core cycle each channel delivers a word of 8 samples
(960 MS/s at the 120 MHz core clock). The front-end finds the transitions in each word,
stamps them with a 24-bit time in samples, queues them in SRAM and hands them to the
memory controller as one stream of events in time order, at up to one event per cycle.

It is built as four identical capture partitions (tcf_part, 16 channels each) and a top
level (tcf_top) that merges their four streams, holds the register file and controls the
upper bank. Partitions 2 and 3 form the upper bank on the supply VDD_UP, which the board
switches off in the 32-channel model. The process is IHP SG13G2, and all clocks are timed
at the slow corner (1.08 V, 125 C) with 5% OCV, hold also at the fast corner.

In normal operation an event travels as follows. The channel registers its sample word at
the partition's port, compares it with the last sample of the previous word and forms an
event when the word holds a transition. The event waits in a short staging FIFO, is
written into its channel's queue in SRAM, is read back into a small head buffer, and is
released by the partition's head stage once no earlier event can still appear in that
partition. The top picks the earliest head among the four partitions and sends it out.

As an example, take a channel whose last sample was 0 and a word whose samples 0 to 7 are
0, 0, 1, 1, 0, 0, 0, 0 (byte value 0x0C). The transitions lie before samples 2 and 4, so
the mask is 0x14, the first edge is at f = 2 and the level before it is 0. With a capture
time of 1000 cycles and a skew of -3 samples the timestamp is 8 * 1000 + 2 - 3 = 7999.

RTL freeze
----------

The RTL was frozen at commit 0c4cb52 for releases 1.0 to 1.5. The last change before the
freeze releases the upper bank's isolation one cycle after WAKE is entered (see Power and
isolation). Since the freeze an RTL change needs a reason from a report, a review, a
failing test or a change request, and its commit message names that reason. There are
four such changes:

* Release 1.3 adds the sticky flag rail_lost in STATUS (see Register file and Power and
  isolation), at a change request. The board's load switch can drop VDD_UP on its own,
  and software could not tell such a drop from its own clearing of bank_en. Release 1.3
  makes it as a metal-only ECO on the spare cells of release 1.2 and keeps release 1.2's
  base layers. Releases 1.0 to 1.2 do not have the flag.
* Release 1.6 mends four defects at the ports of tcf_top: the time order after a rise of
  WINDOW (Head stage and watermark), the drain after a long evt_ready stall (Long
  evt_ready stall), the skew of the enabling write (Effective enable and skew) and AXI
  handshakes during a core reset (Core reset alone).
* Release 1.7 mends the drain after an evt_ready stall whose length modulo 2^21 cycles
  lies between 1,572,864 and 2,097,152 cycles, which could hold the queued events for up
  to 2^19 cycles. The head stage marks the events of a stalled partition as old, and
  tcf_part gains the output hd_old (Long evt_ready stall).
* Release 1.8 mends two defects of that mark. A channel that held events at the mark made
  its later events old too, so that they left early and out of time order while it kept
  receiving events, and the mark, which needed 2^20 + 2^16 cycles without an hd_pop, never
  came behind an evt_ready that rose only rarely. The mark now follows the lag of the hold
  register, and each bank makes old exactly the events that it held at the mark (Long
  evt_ready stall).
* Release 1.9 changes no RTL. It lays the top out again with the VDD and VSS TopMetal2
  straps of each pair 5 um apart, as the kit's rule TM2.bR asks (Layers and power grid).

rtl/ holds these changes and is the RTL of releases 1.8 and 1.9, from which release 1.8
laid both levels out again and release 1.9 the top. Release 1.3's patch (eco/status_rail_lost.patch), its ECO script
(flow/tcf_top/eco_rail_lost.tcl) and its sign-off configuration (signoff/tcf_top_eco.toml)
stay in the tree, outside the build and CI, and run at commit 1359db5.

Levels and units
================

.. list-table::
   :header-rows: 1
   :widths: 14 22 40 24

   * - level
     - instances
     - estimate
     - supply
   * - tcf_part
     - u_part0 to u_part3
     - 17,000 cells and four SRAMs each (estimate)
     - VDD (0, 1), VDD_UP (2, 3)
   * - tcf_top
     - one
     - 13,000 cells of its own (estimate)
     - VDD

Both cell counts are estimates of the plan. The first synthesis (commit e9ad043) gave
18,891 cells for the partition at STAGE_DEPTH 2, 21,174 at 4 and 23,159 at 6, and about
7,600 for the top's own logic. The staging FIFO depth STAGE_DEPTH (2 to 6, planned 4) is the sizing
parameter. It is set once in the RTL of tcf_part, never overridden at instantiation, and
chosen after the first synthesis to bring the partition nearest 17,000 cells.

Units of a partition:

.. list-table::
   :header-rows: 1
   :widths: 18 10 72

   * - unit
     - count
     - job
   * - tcf_channel
     - 16
     - Sample and valid registers, transition mask, first edge and level, timestamp, last
       sample and its valid flag, effective enable, skew register and the copy of its low
       bits for the events it holds.
   * - tcf_bank
     - 4
     - The staging FIFOs of its four channels, the port A write arbiter, the four circular
       queues, the port B read priority, the head buffers, the backlog flags and the
       drop points that drive ovf_pulse.
   * - tcf_sram
     - 4
     - Wrapper of the two-port macro RM_IHPSG13_2P_512x32_c2_bm_bist, with A_DLY and B_DLY
       tied high and the BIST inputs tied off.
   * - tcf_head
     - 1
     - Rebuilds ts[2:0], computes the watermark and the pending state, releases events in
       time order and drives the hd_* port registers.

Units of the top:

.. list-table::
   :header-rows: 1
   :widths: 18 10 72

   * - unit
     - count
     - job
   * - tcf_merge
     - 1
     - Picks among the four heads, drives hd_pop and the two-entry output skid register.
       Takes cap_time from the time base for its watermark compares.
   * - tcf_axi_lite
     - 1
     - AXI4-Lite slave on cfg_clk, address decode, CTRL and WINDOW registers, the rail_lost
       flag, the register bus to the slices and the single core-cycle access pulse.
   * - tcf_regslice
     - 4
     - One partition's skews, enables and sticky overflow flags, placed above that
       partition's pin cluster.
   * - tcf_timebase
     - 1
     - The 21-bit capture cycle counter, sent to every partition and the merge as
       cap_time.
   * - tcf_clocks
     - 1
     - Divider, cfg_phase, configuration clock gate and the reset synchronizers.
   * - tcf_power
     - 1
     - rail_good synchronizer, bank sequencer, bank clock gate, iso_en and bank reset.
   * - tcf_iso_bank
     - 2
     - Isolation gates at every pin of u_part2 and u_part3.

Clock gates, synchronizers and isolation gates stand behind cell wrappers to keep the cell
choice in one place. tcf_clock_gate holds sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE). tcf_sync
holds two flops with an asynchronous reset. tcf_reset_sync holds a two-flop reset
synchronizer whose output falls only at an edge at which its fall input is high.
tcf_clocks uses it for the core domain's reset, which therefore falls only at a cfg_clk
edge. tcf_iso_low holds one sg13g2_and2_1 whose output is data AND NOT iso_en, kept
through synthesis, and tcf_iso_low_bus repeats it over a bus.

Clocks and modes
================

.. list-table::
   :header-rows: 1
   :widths: 14 36 14 18 18

   * - clock
     - source
     - period
     - setup / hold uncertainty
     - modes
   * - core_clk
     - port clk
     - 8.333 ns
     - 250 / 50 ps
     - func, bank_off
   * - cfg_clk
     - clock gate in tcf_clocks, open every other core cycle
     - 16.667 ns
     - 500 / 50 ps
     - func, bank_off
   * - scan_clk
     - port clk
     - 40 ns
     - 250 / 50 ps
     - scan_shift

cfg_clk is core_clk gated by tcf_clock_gate. Both share the root, and all paths between
them are timed. A path from a cfg_clk register to a core_clk register, or back, is timed
at one core period, and no timing exception is needed between them. A divider register on
core_clk toggles every cycle and opens the gate every other cycle. cfg_phase is a core_clk
register, brought out to a port, that is high in the core cycle before each cfg_clk rising
edge. A core edge that follows a cycle with cfg_phase high is therefore a cfg_clk edge.

The divider, cfg_phase and the gate enable are cleared only while both rst_n and cfg_rst_n
are low, and the gate is closed in that state. Neither reset alone stops or shifts
cfg_clk.

The bank clock of u_part2 and u_part3 is core_clk through the bank clock gate of
tcf_power. It is a gated copy of core_clk, not a clock of its own.

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - mode
     - levels
     - conditions
   * - func
     - both
     - All rails on, scan_en and test_mode low.
   * - bank_off
     - top
     - VDD_UP off, iso_en high, the bank clock stopped and the bank's outputs clamped.
   * - scan_shift
     - both
     - All rails on, scan_en and test_mode high, clk at 40 ns.

Resets
======

There are three resets. Each is asserted in the logic through a register. A domain's
registers therefore never clear in the middle of a transfer with the other domain.

.. list-table::
   :header-rows: 1
   :widths: 18 16 16 50

   * - reset
     - port
     - clock
     - clears
   * - core
     - rst_n
     - core_clk
     - Partitions, queues, merge and output, time base, overflow and rail_lost flags,
       all register contents (CTRL, WINDOW, ENABLE, SKEW) and the bank sequencer.
   * - configuration
     - cfg_rst_n
     - cfg_clk
     - The AXI slave and its transaction state, nothing else.
   * - bank
     - none (tcf_power)
     - core_clk
     - u_part2 and u_part3.

Core reset alone
----------------

rst_n passes two two-stage synchronizers on core_clk, whose flops are cleared
asynchronously only while both resets are low. When rst_n falls alone and is first sampled
low at core edge G0, the first synchronizer's output, core_stop_n, falls right after
G1 = G0 + 1 and keeps the AXI slave's ready outputs from rising. The second,
tcf_reset_sync, clears the core domain. Its output falls only at a cfg_clk edge at which
core_stop_n is already low, that is at G2, the first cfg_clk edge after G1 (G0 + 2 when G0
is a cfg_clk edge, G0 + 3 when G1 is). The core registers take their last normal values at
G2 and are cleared right after it through their asynchronous reset. A ready raised at G0
or G1 has its handshake at G2 at the latest, so no handshake falls at a cfg_clk edge while
the core domain is in reset, and a configuration access in progress never sees a register
clear between two core edges.

The core reset clears everything in the core domain, including tcf_power, which returns to
OFF with the upper bank isolated. cfg_clk, cfg_phase and the AXI slave keep running. The
slave raises no ready output at a cfg_clk edge after G1 until the core domain is out of
reset, and still delivers the responses it owes. An access performed while the core domain
is in reset gets SLVERR. "Timing capture front-end: interface", section Timing of a
configuration access, gives the outcome by the edge of the handshake.

Release is synchronous too. Let E0 be the first rising clk edge at which rst_n is sampled
high (rst_n rises away from a clock edge). Both synchronizer outputs rise at E1, and the
core registers run from E2. The sample ports capture from E2 on, and the word captured at
E2 is the first word after reset. The event port shows evt_valid low until the first
event. The AXI slave can raise its ready outputs at the first cfg_clk edge at or after E2.

rst_n can rise again before G2. The core domain is then still cleared right after G2, and
it is released right after the later of E1 and G2 + 1. This is later than E1 only when
E1 = G2, after a pulse sampled low at G0 alone with G0 a cfg_clk edge, or at G0 and G1
alone with G1 a cfg_clk edge. The core registers then run from E3, which is also the first
cfg_clk edge at or after E2, and the capture times count from E3. A pulse sampled low at
G0 alone with G1 a cfg_clk edge is missed.

Configuration reset alone
-------------------------

cfg_rst_n passes a two-stage synchronizer clocked by cfg_clk, whose flops are also cleared
asynchronously only while both resets are low. When cfg_rst_n is first sampled low at
cfg_clk edge F0, the reset asserts at F1 and clears the AXI slave right after it. A
transaction whose handshake falls on F1 is not performed. A transaction whose handshake
came earlier has been performed, and its response is dropped.

Capture, queues, merge, the time base and the registers keep running, because the window
and the enables govern events that are already in flight. When cfg_rst_n is first sampled
high at cfg_clk edge F0, the slave leaves reset at F1 and can raise its ready outputs at
the next cfg_clk edge.

Both resets
-----------

While both resets are low, the registers of both domains, the synchronizers, the divider
and cfg_phase are cleared asynchronously and the configuration clock gate is closed. The
release of this joint clear passes a two-stage synchronizer on core_clk, after which the
divider runs and each domain leaves reset through its own synchronizer as above. The two
resets can be released in either order, while clk runs.

Bank reset
----------

tcf_power asserts the bank reset in the OFF and WAKE states and releases it at the edge
that enters ON (see Power and isolation). The bank's partitions run from the edge after
that. In test_mode the bank reset follows the core reset.

Test mode
---------

With test_mode high the internal resets follow rst_n and cfg_rst_n directly, bypassing the
synchronizers. The clock gates take scan_en on their SCE input, except the bank clock gate,
which takes test_mode and so stays open (section Scan).

Capture
=======

Sample format and events
------------------------

Sample bit smp_data[8c+i] is sample i of local channel c, and sample 0 is the earliest.
smp_valid covers all 16 channels of a partition. An invalid word changes nothing.

Each channel keeps the last sample of its last valid word and a flag that says such a
sample exists. The core reset, and for u_part2 and u_part3 the bank reset, clears the
flag. Each valid word updates the last sample, whether the channel is enabled or not.

For a valid word with samples s[0] to s[7] and stored last sample p:

* mask[i] = s[i] XOR s[i-1], with s[-1] = p,
* f is the index of the lowest set bit of the mask (the first edge),
* level is the value before the first edge, that is NOT s[f].

A word makes an event only if it is valid, its mask is not zero, the last-sample flag was
set and the channel's effective enable is high. The first valid word after a reset only
loads the last sample and makes no event. A channel that idles high therefore reports no
false edge after a reset or a bank power-up.

Effective enable and skew
-------------------------

Each channel has a signed 8-bit skew (plus or minus 128 samples, 133 ns) and an enable
from the register file. A skew must not meet events formed with another skew, and the
channel therefore works with an effective enable and its own skew register:

* When the enable falls, the effective enable falls at once.
* The skew register follows cfg_skew while the channel's enable port register is low, and
  holds while it is high.
* The effective enable rises two cycles after the enable is high and the channel holds no
  event anywhere in the partition (pipeline, staging FIFO, queue, head buffer or head
  stage). The skew register then holds the value that it loaded at the edge at which the
  enable port register rose, which is the SKEW value in place after the ENABLE write.

A channel therefore runs with the SKEW value in place at the ENABLE write that enabled it,
also when the effective enable waits for held events to leave. A skew written while the
channel is enabled takes effect at the next disable and enable. Words that arrive while
the effective enable is low make no event but update the last sample. The exact cycles
are given in "Timing capture front-end: interface", section Enables and skews.

Capture time and timestamps
---------------------------

tcf_timebase counts core cycles in 21 bits, wraps, and is cleared by the core reset. Its
value reaches all partitions and the merge as cap_time, and a word is stamped with the
time of the edge that captures it, whatever its partition's history. With E0 as defined
under Resets, the word presented at smpP_data and captured at rising edge E(2+k), k >= 0,
has capture time k mod 2^21. The words at E0 and E1 are ignored, because the port is still
in reset.

The timestamp is

   ts = 8 * cap_time + f + sign_extend(skew), modulo 2^24.

Because 8 * 2^21 = 2^24, the timestamp wraps together with the time base, every
2^21 cycles (17.5 ms).

Staging, queues and banks
=========================

Each event enters its channel's staging FIFO of STAGE_DEPTH entries. Bank b serves local
channels 4b to 4b+3 with one tcf_sram. Port A writes one event per cycle, chosen
round-robin among the bank's four staging FIFOs, into that channel's circular queue of 128
entries at address {channel[1:0], index[6:0]}. No event waits in staging more than 4 *
STAGE_DEPTH cycles.

The 32-bit queue word is

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - bits
     - field
   * - 20:0
     - ts[23:3]
   * - 28:21
     - mask[7:0]
   * - 29
     - level
   * - 30
     - lost
   * - 31
     - unused, written 0

The low three timestamp bits are not stored. The head stage rebuilds them as
ts[2:0] = (f + skew[2:0]) mod 8, with f taken from the mask and skew[2:0] from a copy of
the skew register's low bits in the channel. The copy follows the skew register only while
the channel holds no event, so it is the skew of every event that the channel holds, also
after a disable has let the skew register follow a new SKEW value.

Port B reads one event per cycle into a channel's head buffer of four entries, reads in
flight counted. Channels whose head buffer is empty (reads in flight counted) go
first, then round-robin among channels with a free slot and unread events. An entry is
never read in the cycle it is written, because the macro resolves no conflict between its
ports. The read data is registered at the macro's pins with no logic in between.

Head stage and watermark
========================

The head stage releases a partition's events in time order, and only when no earlier
event can still appear in that partition. The bound it uses is the watermark.

L is the partition's latency bound in cycles from the sample register to the event
standing in its channel's head buffer. It includes the channel pipeline, the staging wait
(at most 4 * STAGE_DEPTH), the queue write, and the read into the head buffer with the
priority above, which is bounded while the buffer has room. The RTL computes L from
STAGE_DEPTH in one place. At STAGE_DEPTH = 4 it comes to about 30 cycles (estimate, the
RTL states the exact value).

The live watermark is

   wm_live = 8 * cap_time - 8 * L - window_eff, modulo 2^24,

where window_eff follows cfg_window at once when it rises, and only L cycles after it
falls. A counter restarted by each decrease is enough, because a later change is always
safe. With all enabled skews no lower than -cfg_window, no event that the partition shows
later is earlier than wm_live.

A timestamp is later than a watermark when it lies 1 to 2^22 - 1 samples ahead of it,
modulo 2^24, and not later otherwise. No event is later than wm_live by more than a few
hundred samples (8 L, the window, the skew and the first edge), and an event that is not
old lies less than 2^20 + 2^17 cycles behind it (section Long evt_ready stall), so the
compare places every fresh event correctly.

An event whose queue was written while its head buffer had a free slot reaches the buffer
within L and needs no further care. The others are tracked by a backlog flag per channel,
set when an unread event exists while the buffer has no free slot and cleared when no
unread event is left. A channel is pending when its head buffer is empty (reads in flight
counted as not shown) and its backlog flag is set.

The head stage takes events from the fronts of the head buffers. A front is eligible when
it is not later than wm_live. Each bank's group stage moves the earliest of its eligible
fronts into a two-entry group queue, and fronts that are not eligible take no part in that
pick. A group queue head is due when it was not later than wm_live in the cycle before. A
pending channel may hold an event that is earlier than wm_live, so:

* While any channel is pending, no fresh event moves and none is released.
* Each cycle the head stage releases the earliest due group queue head into its output
  registers. Released events are offered in time order, and an event is released only
  when it was not later than wm_live of the cycle before. A front moves in the cycle in
  which it becomes eligible and reaches its group queue only at the next edge, so a check
  against the current wm_live could release a group queue head in the same cycle as an
  earlier front moves.
* An event waits in the head stage while it is an eligible front, a group queue head that
  is not later than wm_live, or in the output registers. A group queue head that is later
  than wm_live waits only for the watermark, as a front does, and does not count.
* The hold register takes the timestamp of each released event. It takes wm_live in every
  cycle in which no channel is pending and no event waits.
* hd_wm takes the hold register at each edge that ends a cycle in which a channel is
  pending or an event waits, and wm_live otherwise, so it follows wm_live one cycle later.

A rise of WINDOW lowers wm_live by the rise, dWINDOW. An event that was already not later
than wm_live, at a front or in a group queue, then waits until wm_live reaches it again,
at most ceil(dWINDOW / 8) cycles (24 cycles for a rise from 10 to 200), and leaves as
section Release latency gives for the raised window. While only such events wait, hd_wm
follows the lowered wm_live, so the partition holds the others back no longer than the
raised window needs.

Because the hold register follows wm_live whenever the partition is idle, hd_wm never
falls 2^23 samples behind the live time during a long quiet period.

Old events (section Long evt_ready stall) are eligible at a front and due in a group queue
whatever their timestamps read, and each pick takes an old event ahead of the fresh ones:
a group stage moves its lowest old front, and the head stage releases its lowest old due
group queue head, also while a channel is pending. Fresh events therefore keep the order
that the rules above give them. A
released old event leaves the hold register unchanged, and a mark loads it with wm_live.
hd_old is high while the event at hd_data is old.

hd_valid and hd_data show the earliest released event. hd_pop, which the top raises in the
same cycle as its pick, loads the next one at the next edge. One event per cycle can thus
leave a partition. The head stage keeps the successor ready in the cycle it is needed, for
example as four bank groups that each keep a precomputed successor. hd_active rises one
cycle after the partition's reset ends. Every output of tcf_part comes straight from a
register with an asynchronous active-low reset whose reset value is 0.

Merge and ordering
==================

Timestamps compare modulo 2^24. a is later than b when (a - b) mod 2^24 lies in 1 to
2^23 - 1, and earlier when b is later than a. Two timestamps that are neither count as
equal. Compares against a watermark follow their own rule (section Head stage and
watermark, and below).

Among the active partitions (hd_active high) with a valid head, the merge takes the
earliest, ties going to the lower partition. It emits that event when every other active
partition either offers a head or shows an hd_wm that the head is not later than. A head
with hd_old high counts as not later than any hd_wm, and while any offered head has hd_old
high the pick chooses among those heads alone. By the pick, a head offered elsewhere
is never earlier, and an equal one comes from a higher partition. The pick and hd_pop close in one cycle, from the partitions' head port
registers to their head registers. The output stage is a two-entry skid register.
evt_ready drives its load and skid select directly, and only its registered has-room flag
enters the pick. The block delivers one event per cycle while evt_ready stays high.

Against an hd_wm the merge reads a head as later when it lies 1 to 2^22 - 1 samples
ahead, as the head stage does, unless that hd_wm is held far behind the capture time.
Against such a watermark the head is later when it lies 1 to 2^23 - 1 samples ahead. A
watermark counts as held far behind when its bits 23:20 trail bits 20:17 of cap_time,
modulo 16, by two or more, which puts it more than 2^20 samples behind. One that does not
count lies less than 2^21 samples behind. The merge takes cap_time from the time base for
this. A partition that still drains a long stall shows its hold register at hd_wm far
behind the live time, and a fresh head of another partition can then lie 2^22 to 2^23
samples ahead of it and must still wait.

The merge compares the heads with copies of hd_wm, its held flag and hd_active that it
registers beside its compares, so that only hd_valid and hd_data cross the north strip
inside the loop. A partition's hd_wm bounds every event that the partition offers after
it, so a value one cycle old is still a bound and the pick stays exact. For three cycles
after a partition turns active its watermark is not yet its own, and it can hold back the
other partitions unless it offers a head (for the upper bank until W + 21, with W the edge
that enters WAKE). Apart from that, the registers cost one cycle of latency on an event
that waits for another partition's watermark, and nothing in throughput.

Events with equal timestamps from different channels leave in any order. Within a channel
the order is kept, and two events of one channel never have equal timestamps.

Release latency
---------------

An event leaves a fixed number of edges after the watermark passes it. Let n be the first
capture time for which the event's timestamp is not later than wm_live formed from
cap_time = n. The active partitions all form the same wm_live. A partition takes cap_time
into its port register at E(2+n) and forms wm_live from it at E(n+3). The event stands in
its head buffer by then, which L ensures while no enabled skew is below -cfg_window. The
head stage takes it from there at E(n+4) and shows it at hd_valid from E(n+5). In the
other partitions the same watermark reaches hd_wm at E(n+4) and the merge's registered
copy at E(n+5), so the merge pops the event in the cycle after E(n+5). The output register
shows it from E(n+6), and it is transferred at E(n+7) if evt_ready is high there.

This holds while no channel is pending, the output stage is empty, no earlier event is
waiting and no partition turned active in the three cycles before the pop. After a rise of
WINDOW, n is taken for the raised window, also for an event that was already not later
than wm_live before the rise (section Head stage and watermark). Events that become due
together leave in time order, one per cycle. A partition that has just released an event
also shows its hold register at hd_wm until its head stage is empty again, and this can
hold another partition's event back by up to two more cycles.

At STAGE_DEPTH 2 the RTL sets L to 20 cycles. For example, with cfg_window = 9 and a skew of
0, a word captured at capture time 1000 with its first edge at sample 7 has ts = 8007.
wm_live = 8n - 169 reaches 8007 at n = 1022, so evt_valid shows the event from E(1028) and
it is transferred at E(1029), 27 edges after the edge that captured its word.

Long evt_ready stall
--------------------

While evt_ready is low, capture goes on. The queues fill, then drop events, which sets the
overflow flags and marks the next accepted event of each channel as lost. Events queued
during a stall of up to 2^20 core cycles (8.7 ms) leave in time order.

A 24-bit timestamp cannot tell an event that has waited 2^21 cycles from a fresh one, so a
partition marks the events that wait too long. While events wait for hd_pop the hold
register stands at the last released fresh timestamp, and no fresh event that the
partition holds is earlier. Once it trails wm_live by 2^20 + 2^16 cycles (2^23 + 2^19
samples), the head stage marks every event that the partition then holds, in its queues,
head buffers, group queues and output registers, as old, and loads the hold register with
wm_live. The compare reads the top five bits of the lag, so the mark comes at a lag of
1,114,112 to 1,179,648 cycles (9.3 to 9.8 ms), and it repeats for as long as events wait
that long. This happens behind an evt_ready held low, and also behind one that rises so
rarely that the events wait as long.

For each channel the bank notes its queue's write index at the mark. Events written after
the mark are fresh, and the bank keeps them out of the channel's head buffer until the old
events in it have left. Old events are eligible and due, each pick takes them ahead of the
fresh ones (sections Head stage and watermark, Merge and ordering), and the merge takes an
old head as not later than any watermark. The queued events therefore leave at one per
cycle as soon as evt_ready is high, whatever the stall's length, and every cycle with
evt_ready high takes an event while one is queued. A fresh event is less than 2^20 + 2^17
cycles old, so the watermark compares place it correctly and it leaves as section Release
latency gives.

After a stall longer than 2^20 cycles, or while evt_ready rises so rarely that events wait
as long, the order of the events queued during it is not defined until they have all
left. They leave in any order among themselves and can leave ahead of events captured
after the stall. Once they have all left, the stream is in time order again, also while a
channel that held events through the stall keeps receiving them, and no event leaves
earlier than the release latency allows. Each event is still delivered at most once and
with correct fields. A stall of between 2^20 and 2^20 + 2^16 cycles marks nothing, and its
events leave as the watermark compares order them.

Overflow and lost events
========================

Events are dropped at two points: at the staging FIFO when it is full, and at port A when
the channel's queue is full. With evt_ready held low, a lone channel holds 138 events (128
in its queue, 4 in its head buffer, 2 in its bank's group queue, 2 in the head registers
and 2 in the output stage) and drops the next one at port A. Each drop pulses ovf_pulse[c]
for one cycle (one pulse per cycle, even if both points drop in the same cycle). The top
sets the channel's sticky flag in OVF_LO or OVF_HI. The next event of that channel that is
accepted at the point of the drop carries lost = 1. An event therefore carries lost = 1
exactly when events of its channel were dropped after the channel's previous delivered
event and before it.

A write of ones clears flags with a single core-cycle pulse. A set and a clear in the same
core cycle leave the flag set.

When the upper bank turns off, its queued events are discarded with no lost flag, the
overflow flags in the top keep their values, and the bank's channels start afresh at
power-up.

Register file
=============

The register file is reached through AXI4-Lite on cfg_clk. All registers live in the
core domain and are written by a single core-cycle pulse. All contents are cleared by the
core reset only.

.. list-table::
   :header-rows: 1
   :widths: 18 18 12 52

   * - address
     - name
     - access
     - contents
   * - 0x000
     - CTRL
     - RW
     - bank_en, the upper bank's power request
   * - 0x004
     - STATUS
     - R/W1C
     - bank state, synchronized rail_good and the sticky rail_lost flag
   * - 0x008
     - WINDOW
     - RW
     - cfg_window in samples
   * - 0x00C
     - TIME
     - RO
     - cap_time
   * - 0x010, 0x014
     - ENABLE_LO, ENABLE_HI
     - RW
     - channel enables
   * - 0x020, 0x024
     - OVF_LO, OVF_HI
     - R/W1C
     - sticky overflow flags
   * - 0x100 to 0x13C
     - SKEW0 to SKEW15
     - RW
     - signed 8-bit skews, four channels a word

Fields, reset values and the AXI behaviour are given in "Timing capture front-end:
interface". CTRL, WINDOW and the rail_lost flag are held in tcf_axi_lite, which takes the
bank state and the synchronized rail_good for STATUS from tcf_power. Each tcf_regslice
holds its partition's 16 skews, 16 enables and 16 overflow flags, and feeds
cfg_skew[127:0] and cfg_enable[15:0] to the partition. cfg_window and cap_time go to all
partitions, and cap_time to the merge as well. The slave reaches the slices through a
register bus that carries the word address, write data, byte strobes, the write pulse and
the read data.

rail_lost (STATUS[3]) records that the upper bank lost its rail while software still
requested it (see Power and isolation). It is cleared by a write of one in the same way
as the overflow flags, and the other bits of STATUS ignore writes. The flag is new in
release 1.3, and releases 1.0 to 1.2 read the bit as 0 (see RTL freeze).

Power and isolation
===================

u_part2 and u_part3 form the power domain of the upper bank on VDD_UP. Everything else,
the top's cells in the east half included, is on VDD.

.. list-table::
   :header-rows: 1
   :widths: 14 10 14 14 48

   * - state
     - iso_en
     - bank clock
     - bank reset
     - left when
   * - OFF
     - 1
     - stopped
     - asserted
     - bank_en and the synchronized rail_good are high (to WAKE)
   * - WAKE
     - 1 in its first cycle, then 0
     - running
     - asserted
     - 16 cycles have passed (to ON), or bank_en is cleared or rail_good is low (to OFF,
       also in the sixteenth cycle)
   * - ON
     - 0
     - running
     - released
     - bank_en is cleared or rail_good is low (to OFF)

OFF is the state after the core reset. rail_good passes a two-stage synchronizer, and the
state, iso_en, the clock gate enable and the bank reset come from registers. Isolation
therefore follows a fall of rail_good within three core cycles. This is why "Timing
capture front-end: integration notes", section Power sequencing, requires rail_good to
fall at least four core cycles before VDD_UP leaves its range (1.08 V). test_mode forces
iso_en low, the bank clock on and the bank reset to the core reset.

The board's load switch can drop VDD_UP on its own, for example on over-current or when
a USB host limits the power. The bank then goes to OFF just as when software clears
bank_en, and the bank state alone does not tell the two apart. The register file
therefore sets the sticky flag rail_lost (STATUS[3]) when the bank leaves WAKE or ON for
OFF because the synchronized rail_good is low while bank_en is still set. The flag is
formed from the same bank state, bank_en and synchronized rail_good that the sequencer
uses, and it rises at the edge at which the state enters OFF. Leaving for OFF because
bank_en was cleared does not set it, and a fall of rail_good while the bank is already
OFF does not either. If rail_good returns while bank_en is still set, the bank powers up
again as from any OFF state, and the flag stays set until software clears it. The cycles
and the write rules are given in "Timing capture front-end: interface", section STATUS.

Isolation releases one cycle after WAKE is entered, not with it. The bank clock's first
edge comes one cycle after its gate opens, and it is this edge that clears the bank's
registers under the asserted reset in any simulation that starts them unknown (the reset
is low from the start, so it has no falling edge). Releasing the clamps with WAKE would
show the merge the registers' power-up state for that one cycle; released one cycle
later, the merge sees only reset values. The bank stays in reset until isolation
releases, and 15 cycles longer.

tcf_iso_bank gates each pin of an upper partition. Each output (hd_*, ovf_pulse, scan_out)
passes an AND with NOT iso_en and clamps to 0, which is the reset value of the register
behind it. The merge then sees the bank as absent (hd_active and hd_valid low). Each input
(smp_data, smp_valid, cfg_*, cap_time, hd_pop, scan_en, scan_in and rst_n) is held low,
and the clock is stopped by its gate. The gates are instantiated in the top's RTL through
the wrappers, placed at the bank's pins and powered from VDD.

The UPF states the two domains, the supply ports and nets (VDD, VDD_UP, VSS), the power
states (all on, and upper bank off) and two isolation strategies, one for the bank's
outputs and one for its inputs, both with clamp value 0, location parent, VDD and VSS as
isolation supplies and iso_en as the isolation signal with high sense. It names the
instantiated gates. The terms follow "Low Power Verification of Data Manipulation IP using
UPF Methodology", section 2.4 (Isolation Strategies), and "PA-APIs: Looking beyond power
intent specification formats", section IX (Examples). The rule that each clamp equals the
reset value behind it is the check listed in section III of the latter.

Scan
====

All flops are scan flops. The partition's clock gates take scan_en on SCE. At the top the
configuration clock gate takes scan_en AND test_mode, and the bank clock gate takes
test_mode, so the bank's clock runs throughout test mode. A partition has four
chains (scan_in[3:0], scan_out[3:0]), declared in its RTL with scan_out tied low and
stitched in layout by location. The top has twenty chains. Bits 4P+3 to 4P go to and come
from u_partP, through the isolation of the upper bank, and bits 19 to 16 are the top's own
chains, also tied low in RTL and stitched in layout. Each chain must end at a flop whose
reset value is 0, because the clamp of scan_out must equal its reset value. The stitching
balances the chains of a level to within one flop. Chain lengths follow from the flop
counts, spare flops included: 1,265 flops in each of the partition's four chains and
297, 297, 296 and 297 in the top's own chains (release 1.8's final netlists, as the
stuck-at test generator reads them).

Shift runs at 25 MHz with all rails on, scan_en and test_mode high and both resets held
high.

Test
====

Both levels are tested for stuck-at faults through their scan chains. A tester applies
each pattern as a load, a capture and an unload. The load shifts a state into every flop,
the capture lets the logic act on it for one pulse, and the unload shifts the result out
while the next pattern's load shifts in. The capture is a single frame, so the patterns
test the logic between flops, ports and clock-gate enables, not its speed.

Conditions
----------

test_mode is high and all three rails are on throughout. The tester holds the pins as
follows in each phase. A pin that the table leaves to the pattern takes the pattern's
value.

.. list-table::
   :header-rows: 1
   :widths: 16 12 14 14 44

   * - phase
     - scan_en
     - rst_n, cfg_rst_n
     - clk
     - other inputs
   * - shift
     - 1
     - 1
     - pulses at 40 ns
     - rail_good 1, the rest 0
   * - capture
     - 0
     - 1
     - one pulse at 40 ns
     - the pattern's
   * - reset capture
     - 0
     - a pulse low, then 1
     - held low
     - the pattern's
   * - shift capture
     - 1
     - 1
     - one pulse at 40 ns
     - the pattern's

The outputs are strobed after the pattern's inputs are applied and before the pulse. Each
flop's state after the pulse is read in the unload. The shift-capture patterns are the
chain test. They come first in the pattern set and check the chains, the scan enables
and the clock and reset paths that the shift uses.

In test mode the internal resets follow rst_n and cfg_rst_n directly (section Test mode),
so a reset capture tests the reset pins of the registers. rst_n clears the core domain and
both banks, cfg_rst_n the AXI slave, and both together also clear the divider, cfg_phase
and the synchronizers. A pattern pulses either reset or both, with clk held low, and
releases them at least one 40 ns cycle before the next clk edge, since the release is not
timed against the clock.

In a capture the clock gates act on their functional enables. The partition's gates and the
configuration clock gate see scan_en low on SCE, so each opens only if its enable is high,
and the registers behind a closed gate keep their state. The configuration gate thus opens
only in a pattern whose loaded divider is high. The bank clock gate takes test_mode on SCE
and is open. Isolation is released, since test_mode forces iso_en low.

The SRAMs' read data is unknown to the tester, because no pattern writes the arrays in a
known way. Their outputs are therefore X sources, and every strobe whose expected value
depends on them is masked. Their inputs are no strobe. Every input of the level is driven by
the tester, so no other X source exists. Every output is strobed, scan_out included, except
where a mask applies.

The partition is also tested alone, as a core with its ports as the tester's pins. It has
no test_mode, and its rst_n and scan_en are pins. The flat top's figure is the release's.

Timing of the capture
---------------------

No sign-off mode has test_mode high with scan_en low, so the capture is timed by parts.
Between flops, ports and clock-gate enables the capture's paths are the functional paths.
func times them at the 8.333 ns core period and 16.667 ns configuration period against
the capture's 40 ns, with the same clock tree, and its hold checks hold in capture as
well. In capture test_mode only fixes iso_en low, the bank clock gate open and the reset
bypass, all static. scan_en's change between shift and capture is timed in scan_shift at
40 ns.

Two kinds of path exist only in test mode. rst_n and cfg_rst_n through the reset bypass to
every register's reset pin are bounded by one 40 ns period from the pin in scan_shift.
Their removal against clk is not timed, which the protocol's release one cycle ahead of
the clock allows for. test_mode itself is static and untimed, held by case analysis in
every sign-off mode.

Faults and coverage
-------------------

The fault model is stuck-at-0 and stuck-at-1 on every input and output pin of every
standard cell of the final netlists. The SRAMs' pins are no fault sites, and faults on the
nets at them are counted at the standard cells that drive or load those nets.
Physical-only cells (fill, tap, decap and antenna diodes) are left out and counted. Faults
are collapsed by equivalence only. On a net with one load the driver's and the load's
faults are equivalent, as are the faults across a buffer or an inverter and, at an AND,
NAND, OR or NOR cell, an input's fault at the controlling value and the matching output
fault. Faults on the clock path (clock buffers, the clock gates' CLK and GCLK and the
flops' CLK) stop the clock edge of everything below them.

.. list-table::
   :header-rows: 1
   :widths: 8 24 68

   * - class
     - name
     - meaning
   * - DT
     - detected
     - A pattern shows the fault at a strobe, the good and faulty values both 0 or 1.
   * - PT
     - possibly detected
     - The faulty value at the strobe is X. Counted as not detected.
   * - UU
     - unused
     - No path reaches any strobe, as at a spare gate's idle inputs.
   * - TI
     - tied
     - The pin is held at the stuck value by a tie cell or by the test conditions.
   * - BL
     - blocked
     - Every path to a strobe passes a gate whose output those constants fix.
   * - RE
     - redundant
     - Proved untestable by a complete method, with the SRAMs' outputs free.
   * - AU
     - ATPG-untestable
     - Testable only with a value that the tester cannot set, such as an SRAM's read
       data or a pin held by the test conditions, or seen only through an SRAM.
   * - ND
     - not detected
     - No pattern found and no proof, for example when a proof ran out of its budget.

A proof that times out or is left undecided counts as not detected, never as redundant.
Test coverage is DT / (all - UU - TI - BL - RE) and fault coverage is DT / all, on the
collapsed faults. The aim of release 1.4 is at least 98% stuck-at test coverage at the
flat top and at the partition alone. A shortfall is reported by cause with its fault
counts and the base-layer change that would recover it.

The patterns do not cover transition faults, because no mode captures at speed, nor the
SRAMs' arrays, which have no memory BIST, nor IDDQ.

Floorplan
=========

The die is a 6:1 rectangle, front-end to the south and memory controller to the north. The
four partitions stand in a row, u_part0 at the west end, with plain 20 um channels between
them. The top's logic lies in a north strip and a south strip.

.. list-table::
   :header-rows: 1
   :widths: 26 22 26 26

   * - item
     - first estimate
     - releases 1.8 and 1.9
     - set by
   * - die
     - 6,210 by 1,035 um
     - 6,865.92 by 1,144.32 um
     - 6:1, row width and strip heights
   * - partition
     - about 1,540 by 930 um
     - 1,697.76 by 937.44 um
     - four SRAMs, 52% utilization and the die's aspect
   * - channels between partitions
     - 20 um
     - 19.68 um
     - within 20 um, a whole number of sites
   * - north strip
     - 60 um
     - 44 rows, 166.32 um
     - the wires at its worst cut and from the pin clusters (see below)
   * - south strip
     - 15 um
     - 8 rows, 30.24 um
     - sample buffers and input isolation

The die, the partition's aspect and the strips are derived together, because with the 6:1
shape and the partitions in a row the partition's width sets the height left for the
strips. The partition's core is w by h, with a margin of 9.6 um at each side and one row
(3.78 um) at top and bottom, which keeps the cells off the pins. Four partitions, three
19.68 um channels and a 5 um margin
at each end make the die's width, and one partition, the strips (52 rows, 196.56 um) and
the two margins its height:

   4 (w + 19.2) + 3 * 19.68 + 10 = 6 (h + 7.56 + 196.56 + 10), so h = 2/3 w - 189.81 um.

The core's area w h is what the synthesized cells need at 52%, with an allowance of 6% for
the buffers that placement adds, plus the four macros: 1,560,227 um2 at release 1.8's RTL.
This gives w = 1,678.56 um (3,497 sites) and h = 246 rows (929.88 um), and release 1.8's
partition of 1,697.76 by 937.44 um (1,591,548 um2, 248 rows). The top's core is the row of
partitions and channels, 6,850.08 um wide, by 300 rows (8 + 248 + 44), and the die is the
smallest 6:1 rectangle on whole sites that is at least 10 um wider and higher than the
core: 6,865.92 by 1,144.32 um (7,856,810 um2), with the core from (7.68, 3.78) to
(6,857.76, 1,137.78) um, 7.68 um from the die at the west end and 8.16 um at the east end.
Release 1.7's partition, with margins of three rows, was 1,698.72 by 937.44 um. With those
margins release 1.8's cells, 1% more, would have asked for a partition of 1,710.24 by
948.78 um (1,622,642 um2), over the goal of 1,600,000 um2.
flow/scripts/die_size.tcl solves the equation from the settings in flow/outline.mk, and
the top takes its die from the partition's outline (flow/tcf_top/die_size.tcl).

The strips are as routed. They grew from 32 and 6 rows for global routing over the merge
and beside the clamps, after the partition's aspect had been set for the smaller strips.
The first routed die (commit e8cfd14) kept that aspect at 1,630.56 by 967.68 um, which
gave a die of 7,047.36 by 1,174.56 um with about 233 um empty at each end.

Utilization is standard-cell area over core area less macro footprints. For the top it is
counted over the fenced regions of the north strip where its logic is placed, and the
strip between them is left to the wires. The fences are sized so that the cells of a unit
fill 56% of them at placement, after the 10% that the scan enable's tree, repair and
sizing add between the floorplan and placement (52.1% sized and 57.5% placed at commit
e8cfd14).

Legalization keeps a fence's members inside their fence, and a repeater that repair added
inside a fence joins it. Once the global route's repair has given such a repeater loads
elsewhere on the strip, it would stay in its fence far from all of them. After that repair
each repeater that stands more than 100 um outside the box of its driver and loads moves
to their median and leaves its fence; the moved nets are routed again and setup is
repaired once more (flow/tcf_top/grt_repair.tcl).

Partition
---------

Two banks lie along the partition's south edge, placed MX with their pins facing north,
at the west and east ends of the core. The sample gap between them is 304 um wide (284 um
between their halos). Two banks lie along its north edge, placed R0 with their pins facing
south, abutted and pushed west, which leaves 304 um at the east end for the pin cluster.
Logic fills the band of about 471 um between the pairs (914.76 - 2 * 219.77 um, less the
banks' spacing). Each channel is placed near its bank's pins and the head stage at the
pin cluster.

The 129 sample pins stand 0.96 um apart (124 um) at the middle of the gap, and the
cluster's 266 pins (head 66, configuration 173, status 16, clock, reset and test 11)
0.96 um apart (254 um), ending 10 um from the east edge and 38 um east of the north
banks' halo. Both rows alternate Metal2 and Metal4, so each layer has a pin on every fourth
track. The wider outline is used to spread the wires that leave the pins. Inside the
partition they fan out over more of the logic band. In the top, the wires from the clusters
of u_part1 and u_part2, which limited global routing of the north strip, leave over one and
a half times the width, and the upper bank's input clamps and the sample buffers under the sample pins
get a longer stretch of the south strip.

u_part0 and u_part1 are placed R0, and u_part2 and u_part3 MY. The pin clusters then face
the merge at the middle and the farthest head travels about 1.7 mm instead of about
2.5 mm.

Top strips
----------

The north strip holds the merge at the middle together with the time base and tcf_clocks,
under the event, clock and reset pins. The AXI slave sits at the west end next to the AXI
pins. Slice 0 stands over its partition's pin cluster, slices 1 and 2 west and east of the
merge, which spans the clusters of u_part1 and u_part2, and slice 3 over u_part3's
cluster. The sequencer and the output isolation of the upper bank lie over the east half,
next to the rail_good pin. The south strip holds the sample buffers under each partition's
sample gap and the upper bank's input isolation. Its placement window under a partition
reaches 120 um beyond the sample pins at each side (364 um) and has 7 rows below the
keep-out. The 129 isolation gates of one upper partition (sg13g2_and2_1, 9.1 um2 each) take
about 1,170 um2, placed in a fence of 147 by 22.68 um sized for 35% so that the antenna
diodes and hold buffers added later fit beside them.

Layers and power grid
---------------------

Partitions route Metal1 to Metal5 and carry their grid on Metal5 and TopMetal1, with VDD
and VSS pins on TopMetal1. The Metal5 straps cross the SRAMs' Metal4 supply pins. The top
routes up to TopMetal1. Its grid has TopMetal1 stripes over the strips and channels and
TopMetal2 straps across the die: a VDD and VSS pair over each strip and evenly spaced
pairs over the partitions, with a VDD_UP strap halfway between two pairs over the upper
bank. VDD reaches the top's cells in the east half through the north strip and the
channels. The straps are 6 um wide and the two of a pair 5 um apart, since the kit's rule
TM2.bR (layout rules, section TopMetal2) asks 5 um beside a line wider than 5 um where the
two run side by side for more than 50 um. The kit's deck marks only a narrower line beside
a wide one, so the project's own deck, rules/topmetal2_wide.drc, checks both forms of the
rule in every sign-off run.

The chip's grid meets the block at its north edge. There each rail has a 12 um TopMetal2
strap that carries its five taps, 5 um apart: at the core's north edge, along its whole
width, the one of VDD and VSS whose rail runs along that edge, then the other, then VDD_UP
over the east half only. Only the TopMetal1 stripes of the edge's rail reach under the
outer strap. In release 1.9 the top's core has 300 rows and VSS runs along its north edge,
so the order is VSS, VDD, VDD_UP. The taps are block pins at the middles of five equal
shares of each strap, and the sign-off configuration takes its feed points from them. The
VDD and VSS straps join the grid's TopMetal1 stripes in the north strip.

The partition's abstract blocks every layer up to TopMetal1 over its whole area, and its
pins end 11.1 um inside its north edge, so the top's straps over a partition reach the
north strip's grid only at the channels. Each supply pin of a partition therefore gets a
bridge of its own (flow/tcf_top/supply_bridges.tcl): a TopMetal2 piece over the pin's end
that crosses the partition's edge, and a TopMetal1 feeder from it up through the north
strip to the net's north edge strap. Without them the top's static drop at the lower
partitions was 51% of VDD and 8.5% of VSS. VDD_UP has no other way from its taps to the
upper bank: its feeders join the north edge strap to the VDD pins of u_part2 and u_part3,
which join the VDD_UP straps over the bank.

Clock and reset distribution of the top
---------------------------------------

The top draws its own clock trunk before the tree is built: a root under the clk port, a
three-level tree of repeater chains along the band of rows at the top of the north strip
to seven taps in use at the centres of eight equal spans of the strip, and branches of
their own from the root to the partitions' clock pins, the bank's clock gate (beside the
root) and the configuration clock gate. Local trees are built on the taps only. After the
tree, delay buffers bring the early taps to the latest and each branch to its target: a
partition's clock pin is due the insertion delay of the partition's timing view (1.346 ns
at the slow corner) ahead of the top's registers, so that both levels' registers are
clocked together. The core reset gets a trunk of the same shape from the core domain's
reset synchronizer.

Spare cells
-----------

From release 1.2 both levels carry spare cells in their base layers, so that a functional
change found later can be made in metal alone. The spares stand in clusters, and a full
cluster holds the cells below. The flops are the design's own scan flop with its
asynchronous reset, and the gates cover inversion, the basic two-input functions, a
select and an AND-OR term, which is enough for a small state bit with its set, clear and
read logic from two or three clusters.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - cell
     - count
     - inputs tied to
   * - sg13g2_sdfrbpq_1
     - 2
     - D low, RESET_B high, SCE on scan_en, SCD in its scan chain
   * - sg13g2_nand2_1, sg13g2_nor2_1
     - 2 each
     - low
   * - sg13g2_inv_2
     - 2
     - low
   * - sg13g2_mux2_1, sg13g2_xor2_1, sg13g2_a21oi_1, sg13g2_buf_2
     - 1 each
     - low
   * - sg13g2_tielo, sg13g2_tiehi
     - 3 and 1
     - the ties of the cluster, eight loads each at most

A cluster of gates alone leaves out the flops and the tie-high cell. Outputs stay open.
The gates, the tie cells and their nets are dont_touch, so repair and buffer removal
leave them. The flops are not, because the clock tree builder must connect them, and
repair may size one up for the wire to the next flop of its chain (one at the top in
release 1.2).

The clusters lie on an even grid over each level's standard-cell area, so that no
standard cell is more than about 200 um from one (measured from a cluster's centre).

* Partition: eight columns 210 um apart in two rows (y = 350 and 583 um) over the logic
  band between the SRAM pairs, one cluster in the sample gap and one beside the pin
  cluster, 18 full clusters in all. Their 288 cells are about 1.1% of the partition's
  25,214 placed cells in release 1.1.
* Top: 19 full clusters along the north strip, 359 um apart, and two more beside the
  register file (the AXI slave at the west end) and one each beside the merge and the
  sequencer, where functional changes are most likely. They stand in the band of
  repeater rows above the fences, so that the fences keep their share of the units'
  cells. The south strip holds no flop and no clock, so its windows get clusters of
  gates alone: one by the sample buffers under each lower partition, one at each side of
  an upper partition's clamp fence and one in each scan port window. Spares at the top
  are on VDD, as every cell of the top's own. The 23 full and 8 gate clusters come to
  472 cells, about 4% of the top's 11,871 placed cells in release 1.1. The share is
  higher than at the partition because the top's cells lie along a 6.8 mm strip and in
  eight windows far apart, and 1% would leave clusters about 850 um apart.

In release 1.9 the farthest standard cell from a cluster's centre is 203 um away at the
partition (release 1.8's layout) and 246 um at the top (runs/spares_tcf_part.rst and runs/spares_tcf_top.rst,
generated from the routed DEF files by scripts/spare_table.py); in release 1.2 they were
176 um and 230 um.

The flow inserts the spares at the end of global placement (flow/scripts/spares.tcl,
with the sites of each level in flow/LEVEL/spare_sites.tcl), before the scan chains are
stitched and before the clock tree. Detailed placement then legalizes them with their
neighbours.

The spare flops hang on the level's clk net ahead of every clock gate. At the top they
therefore sit on the register trunk's taps with the register file's own flops, so a flop
taken into an ECO needs no clock change and keeps running while the bank is off. They are
stitched into the scan chains. A flop taken into an ECO keeps its place in its chain, so
it is scan-tested with no change to the chains, and the scan flush checks the spares'
shift path today. No chain ends on a spare flop, because a chain must end on a flop whose
reset value is 0.

Fill and density
----------------

From release 1.5 both levels carry fill, so that the block meets the foundry's density
rules as far as a block can and hands the chip no timing risk from fill added later. The
kit's layout rules (sections Activ:filler, GatPoly:filler, Metal1, Metal(n),
Metal(n):filler, TopMetal1 and TopMetal2) bound each layer's density over the whole chip
and over every window of 800 by 800 um. The kit's density deck steps its windows by
400 um from the lower left corner of the measured area and adds a row and a column of
windows flush with its top and right edges. At a block's own run the measured area is the
block's die.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - layer
     - whole die
     - any 800 um window
     - rules
   * - Activ
     - 35% to 55%
     - 25% to 65%
     - AFil.g, AFil.g1, AFil.g2, AFil.g3
   * - GatPoly
     - at least 15%
     - none
     - GFil.g
   * - Metal1 to Metal5
     - 35% to 60%
     - 25% to 75%
     - M1.j, M1.k, Mn.j, Mn.k, MnFil.h, MnFil.k
   * - TopMetal1, TopMetal2
     - 25% to 70%
     - none
     - TM1.c, TM1.d, TM2.c, TM2.d

Drawn shapes and fill count alike, and slits are subtracted. The global rules are the
chip's, and a block only brings its share to them. The window rules hold inside the block
for every window that it covers whole.

Each level fills what it owns. The partition fills Activ, GatPoly and Metal1 to TopMetal1
inside its outline. TopMetal2 over the partition carries the top's straps and bridges, so
the partition draws none there, and TopMetal2 is judged on the top's die with the
partitions in place. The top fills Activ, GatPoly and Metal1 to TopMetal1 in its strips
and channels, and TopMetal2 over the whole die.

Metal fill is drawn by the router's fill. Its platform's rules as installed (5 by 2 um
shapes on Metal1 to Metal5, 1.2 um apart and 1 um from any other shape on the layer; 10 by
5 um shapes on TopMetal1 and TopMetal2, 3 um apart and 4.9 um from other shapes) draw
Metal5, TopMetal1 and TopMetal2. On Metal1 to Metal4 those shapes find few gaps in the
routed logic, and the levels missed the global minimums by up to 11 points, so there the
router's fill is drawn again with the project's own rules (flow/fill_metal_rules.json),
written from the kit's layout rules (section Metal(n):filler: fill 1 to 5 um wide, at
least 0.42 um from other fill and from any other metal): shapes of 5 by 5, 5 by 2, 5 by 1,
2 by 2, 2 by 1 and 1 by 1 um, tried largest first with the longer side along the layer's
routing direction, 0.6 um apart and 0.6 um from any other shape on the layer. All metal
fill goes into the routed database, so that the streamed GDS and the sign-off's routing
trace hold the same shapes.

Activ and GatPoly fill is drawn in the GDS, since the router has no such layers. The kit's
own fill script draws 3.4 um squares of Activ and 5 by 1.4 um bars of GatPoly, at the
distances from diffusion, poly, contacts, wells and implants that the kit's rules give.
Its squares do not fit the wells' bands of the standard-cell rows nor the gaps around
cells, and the top missed the Activ minimum by half a point with them, so the project's
own step (scripts/fill_activ.py) then adds Activ rectangles of 5 by 5 um down to 1 by 2 um
in the room that the kit's Activ:filler rules leave, each with a margin: 0.6 um from
Activ and other Activ fill (the kit asks 0.42), 1.2 um from contacts, GatPoly and GatPoly
fill (1.1), 1.1 um from each edge of NWell and nBuLay, inside or out (1.0), 1.2 um from
TRANS (1.0), 1.6 um from PWell:block, nSD:block, SalBlock and ThickGateOx, and 2 um from
an SRAM's outline. Both steps read the base layers alone, so two layouts with the same
cells in the same places get the same Activ and GatPoly fill, and a metal-only ECO stays
metal-only.
All fill is floating: it has no connection and no via, which is the kit's practice, and
it adds no antenna area to any gate.

Fill keeps out of the places below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - keep-out
     - reason
   * - a band of 2 um inside each level's die edge, and at the top a band of 2 um
       around each partition on the layers that the partition fills
     - the two levels fill apart, so their fill stands at least 4 um apart across a
       partition's edge, which clears every fill spacing of the kit (3 um on the top
       metals), and the chip's fill meets the block's edge as it meets any block
   * - Metal1 to Metal4 over the SRAMs
     - the macros' own layers, which their abstracts block. Metal5 and TopMetal1 above
       them are filled
   * - at the top, 2 um beside a clock wire on its own layer
     - the trunk and the branches to the partitions cross the die, and the skew between
       the top's registers and the partitions' decides hold at the partitions' pins.
       The partition's clock nets take the fill at its own spacing, and its windows
       need the area
   * - at the top, 1 um beside a signal wire on its own layer, for each net routed
       longer than 500 um
     - the long nets cross the strips between the partitions, several with weak
       drivers. With the fill 0.6 um beside them, the timebase's broadcast to the
       partitions took 131 ps of setup in bank_off at the slow corner, over the
       budget; kept 1 um off (the platform's spacing), it took 85 ps (release 1.5's
       layout). Fill on the
       layers above and below such nets stays: keeping it off as well took the
       top's Metal2 and Metal4 far under their minimums
   * - TopMetal2 in the partition
     - the top's layer

The fill may take at most 50 ps of setup slack at the partition (which closes with
+0.274 ns in releases 1.8 and 1.9) and 100 ps at the top, and 10 ps of hold slack at either level, in every
mode and at every corner, with no slack below zero. The sign-off's extractor leaves fill
out. The fill's cost is therefore measured with the level extracted as sign-off extracts
it, once without fill and once with each fill shape taken as a wire of the ground net,
which bounds the capacitance of floating fill from above. A net whose timing cannot take
its share gets a keep-out of its own. On release 1.9's layouts both levels miss this
budget: at the top the fill takes 103 ps of setup in func at the slow corner (+0.735 ns
left) and no hold, and in the partition, release 1.8's layout, 30 ps of setup but 18 ps of
hold at the slow corner, where 0.218 ns is left (runs/release_1_9.rst).

The kit's and the platform's fill alone left the top under the global minimums of Activ
(by half a point) and of Metal1 to Metal4 (by up to 11 points), and under the Metal2 to
Metal4 window minimums: the platform's 5 by 2 um metal shapes 1 um from any wire and the
kit's 3.4 um Activ squares found few gaps in the routed logic and the rows, and the SRAMs,
38% of each partition, keep their own Metal1 to Metal4. The project's metal rules and
added Activ fill above were drawn for that. With them the filled top meets every density
rule of the kit over its die but the global Activ minimum, which it misses by 0.73 of a
point (34.27% in releases 1.8 and 1.9): each partition brings 36%, but the top's own area, rows of standard
cells and the channels between the partitions, leaves Activ fill little room between the
wells' edges, contacts and poly. Each level's figures are in its density table
(runs/density_tcf_part.rst, runs/density_tcf_top.rst). The partition alone falls under
the global minimum of Metal2, which the top's strips make up over the die.

Sizes and margins
=================

SRAM read
---------

The read data is registered at the macro's pins, and the whole core period is available
from B_CLK to the DOUT register.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - item
     - ns
   * - core period
     - 8.333
   * - setup uncertainty
     - -0.25
   * - clock to B_DOUT, slow corner, clock slew up to 0.11 ns and load up to 10 fF
       (Liberty)
     - -6.62
   * - OCV, 5% of the access
     - -0.33
   * - setup of the scan flop at DOUT, slow corner, clock slew 0.11 to 0.2 ns (Liberty)
     - -0.33
   * - left for wire and clock skew between B_CLK and the register
     - 0.80

The access grows to 6.86 ns at a 0.6 ns clock slew and 64 fF load, the Liberty's largest,
which still leaves about 0.55 ns. Each DOUT register stands about 12 um from its pin, past
the 10 um halo. In the routed partition of commit 98d76a7 the SRAM read keeps 0.49 ns of
slack in the flow's final timing at the slow corner, with clock slews of 0.05 to 0.09 ns
at B_CLK.

Merge loop
----------

The loop runs from a partition's head port register, about 1.8 mm to the merge on Metal4
and Metal5 with repeaters, through the four-way modulo compare and the pick, and back as
hd_pop to the head registers. The core period less the uncertainty leaves
8.333 - 0.25 = 8.083 ns. The partition's constraints give it 1.05 ns from the mean clock
arrival to its head pins and 1.383 ns from hd_pop to its head registers, setup included,
which leaves the top 5.65 ns from pin to pin. Each of the partition's two checks applies
the uncertainty, so its SDC puts the head outputs' external delay at
8.333 - 1.05 - 0.25 = 7.033 ns and hd_pop's arrival at 1.05 + 5.65 = 6.7 ns.

Timed flat across both levels' final netlists with sign-off's parasitics (make loop,
layout of commit 98d76a7), the loop keeps 0.409 ns at the slow corner, from u_part0's
head into u_part3. The top's share from pin to pin is largest into u_part2, 5.64 ns
(0.54 ns of wire out, 4.52 ns of compare, 0.30 ns of pick and 0.28 ns of wire back),
within its 5.65 ns, and 5.32 ns on the worst path (1.83 ns of wire out, 1.61 ns of
compare, 1.21 ns of pick and 0.67 ns back).

In release 1.1 the loop keeps 0.265 ns flat at the slow corner, worst from u_part3's
head back into u_part3 (make loop, commit a306093). The top's share from pin to pin is
6.06 ns on that path (0.93 ns of wire out, 4.17 ns of compare, 0.15 ns of pick and
0.82 ns back), 0.41 ns over the 5.65 ns that the partition's budgets leave it. The
partition's sign-off leaves its head outputs 0.37 ns and hd_pop 0.15 ns inside their
budgets, and flat timing credits the partition's clock tree that launch and capture
share, so the loop still closes. By the partition's views, which carry no such credit,
the top's sign-off reads it at +0.149 ns.

In release 1.9 the loop keeps 1.024 ns flat at the slow corner, worst from u_part0's head
into u_part3 (make loop on release 1.9's layouts). In release 1.8 it kept 0.911 ns, worst
back into u_part0, and on that path the top's share from pin to pin was 5.60 ns (1.32 ns
of wire out, 3.18 ns of compare, 0.50 ns of pick and 0.60 ns back), within its 5.65 ns.

Port budgets
------------

Each budget is the period less the external delay and the setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 30 16 16 38

   * - path
     - external
     - clock
     - left inside the block
   * - samples to the partition's port register
     - 3.3 ns
     - core_clk
     - 8.333 - 3.3 - 0.25 = 4.78 ns
   * - event output register to pin
     - 4.2 ns
     - core_clk
     - 8.333 - 4.2 - 0.25 = 3.88 ns
   * - evt_ready to the skid's load and select
     - 4.2 ns
     - core_clk
     - 3.88 ns
   * - cfg_phase register to pin
     - 4.2 ns
     - core_clk
     - 3.88 ns
   * - AXI pins to and from their registers
     - 7.5 ns
     - cfg_clk
     - 16.667 - 7.5 - 0.5 = 8.67 ns
   * - scan_in and scan_out
     - 10 ns
     - scan_clk
     - 40 - 10 - 0.25 = 29.75 ns

The budgets at tcf_part's ports are given in "Timing capture front-end: interface",
section Partition ports.

IR drop
-------

The limit is 2% of each rail (VDD, VDD_UP and VSS) at 1.25 times the peak workload. Static
drop is linear in current, and this is 2% / 1.25 = 1.6% at peak. The drops of the two
levels add, and the share is 0.6% for the partition and 1.0% for the top (0.6% + 1.0% =
1.6%). Peak is the workload with every channel toggling each sample while the queues fill
and evt_ready stays high.

Queue fill time
---------------

In the peak workload each partition is offered 16 events per cycle, writes 4 (one per
bank) and delivers 0.25 on average, since one event per cycle leaves the block. A bank's
512 entries thus fill at 1 - 0.25 / 4 = 0.94 entries per cycle, which takes about 550
cycles (4.6 us). The power window is that fill, from the first queue write to the first
drop at a full queue. The workload run prints its bounds as FIGUREs for the power
settings, so that the peak is not averaged over a long run in which little is written.

Head buffer depth
-----------------

A head buffer slot turns over in three cycles: a freed slot is addressed in cycle k, the
macro samples the address at the edge ending k, and its output is registered at the edge
ending k + 1. The buffer loads at the edge ending k + 2 and the slot holds an event again
in cycle k + 3. For one channel to deliver one event per cycle, three slots must be in
circulation, so at least three of a head buffer's four entries are needed, reads in
flight counted.
With two entries a lone saturated channel would deliver two events in three cycles and
then drop a third of its events.

North strip at the worst cut
----------------------------

The east-west wires of the top run on Metal3 and Metal5 in the north strip. The worst cut
is at the west edge of u_part1's pin cluster, and the mirror cut at the east edge of
u_part2's cluster carries about the same.

.. list-table::
   :header-rows: 1
   :widths: 44 12 44

   * - wires crossing
     - count
     - note
   * - head bus of u_part0
     - 66
     - hd_valid, hd_data 38, hd_wm 24, hd_old, hd_active, hd_pop
   * - register bus
     - 79
     - word address 10, write data 32, byte strobes 4, write pulse 1, read data 32
       (estimate until the RTL)
   * - cap_time
     - 21
     - from the time base at the middle
   * - cfg_window
     - 8
     - from the AXI slave to partitions 1 to 3
   * - bank control and status
     - 4
     - bank_en, bank state, rail_good
   * - clock, resets and scan
     - 10
     - estimate
   * - through wires
     - 187
     -
   * - slice 1's configuration bus placed west of the cluster
     - about 80
     - of cfg_skew 128 and cfg_enable 16 (estimate)
   * - total
     - about 270
     -

The table is the estimate made before the RTL. The router's east-west tracks on Metal3 and
Metal5 are 0.42 um apart, so a strip of height h offers 2 * h / 0.42 of them, and the
floorplan check holds the long wires at the worst cut of the placed top to 70% of these.
The first estimate of the strip, 60 um, was short for the wires.

The top counts its utilization over the fenced regions of its logic, with routing-only
stretches between them, so the strip's height follows its wires. It followed first the
long wires at the worst cut (297 at commit 190177e, 32 rows) and then global routing. With
32 rows global routing overflowed by a third of its tracks just east of the clusters of
u_part1 and u_part2, where slice 2's configuration bus runs down to u_part2's pins beside
the merge's own wires. With 40 rows, 12 of them free over the pins, it was still one track
short on 17 gcell edges at the two cuts that bound those clusters. The strip therefore
has 44 rows (166.32 um), of which the lowest 16 stay free over the partitions' pins.

On the routed top of commit 98d76a7 the worst cut lies at x = 2,310 um, west of the merge,
and carries 308 long wires against 554 tracks at 70% (792 in all). Global routing ends
with no gcell edge short of tracks, and detailed routing with no violation.

Partition area
--------------

The four macros take 4 * 685.49 * 219.77 = 602,600 um2. The synthesized cells of release
1.8, with each flop counted as its scan twin, take 469,779 um2, and 497,966 um2 with the
6% allowance for the buffers that placement adds. At 52% over the core less the macros
this asks for a core of 1,560,227 um2, which the outline gives as 1,678.56 by 929.88 um
(1,560,859 um2). The placed partition of release 1.8 is at 52.8%.
