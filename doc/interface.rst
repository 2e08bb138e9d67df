======================================
Timing capture front-end: interface
======================================

This document gives what is seen at the ports and registers of tcf_top and tcf_part,
cycle by cycle where a testbench needs it. The channel, watermark and merge rules
themselves are stated once in "Timing capture front-end: specification", sections
Capture, Head stage and watermark, and Merge and ordering.

Edges are named as in the specification. E0 is the first rising clk edge at which rst_n is
sampled high after a core reset, and the word captured at edge E(2+k) has capture time k
(k at E(3+k) after the short pulses that the specification's section Core reset alone
names, which release the core domain one cycle later).
A cfg_clk edge is a core edge that follows a core cycle with cfg_phase high. In a core
reset alone, G0 is the first edge at which rst_n is sampled low, G1 = G0 + 1, and G2 is
the first cfg_clk edge after G1, right after which the core domain is cleared.

Top-level ports
===============

Budgets are the external delays that the constraints apply, with inputs driven by
sg13g2_buf_4 and outputs loaded with 20 fF. Reset values hold while the named reset
is asserted.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 14 22 26

   * - port
     - width
     - dir
     - clock
     - budget
     - reset value
   * - clk
     - 1
     - in
     - core_clk, scan_clk
     -
     -
   * - rst_n
     - 1
     - in
     - asynchronous
     -
     -
   * - cfg_rst_n
     - 1
     - in
     - asynchronous
     -
     -
   * - smpP_data, P = 0 to 3
     - 128
     - in
     - core_clk
     - input 3.3 ns
     -
   * - smpP_valid
     - 1
     - in
     - core_clk
     - input 3.3 ns
     -
   * - evt_valid
     - 1
     - out
     - core_clk
     - output 4.2 ns
     - 0 (core)
   * - evt_data
     - 40
     - out
     - core_clk
     - output 4.2 ns
     - 0 (core)
   * - evt_ready
     - 1
     - in
     - core_clk
     - input 4.2 ns
     -
   * - s_axi_awvalid
     - 1
     - in
     - cfg_clk
     - input 7.5 ns
     -
   * - s_axi_awready
     - 1
     - out
     - cfg_clk
     - output 7.5 ns
     - 0 (configuration)
   * - s_axi_awaddr
     - 12
     - in
     - cfg_clk
     - input 7.5 ns
     -
   * - s_axi_wvalid
     - 1
     - in
     - cfg_clk
     - input 7.5 ns
     -
   * - s_axi_wready
     - 1
     - out
     - cfg_clk
     - output 7.5 ns
     - 0 (configuration)
   * - s_axi_wdata
     - 32
     - in
     - cfg_clk
     - input 7.5 ns
     -
   * - s_axi_wstrb
     - 4
     - in
     - cfg_clk
     - input 7.5 ns
     -
   * - s_axi_bvalid
     - 1
     - out
     - cfg_clk
     - output 7.5 ns
     - 0 (configuration)
   * - s_axi_bready
     - 1
     - in
     - cfg_clk
     - input 7.5 ns
     -
   * - s_axi_bresp
     - 2
     - out
     - cfg_clk
     - output 7.5 ns
     - 0 (configuration)
   * - s_axi_arvalid
     - 1
     - in
     - cfg_clk
     - input 7.5 ns
     -
   * - s_axi_arready
     - 1
     - out
     - cfg_clk
     - output 7.5 ns
     - 0 (configuration)
   * - s_axi_araddr
     - 12
     - in
     - cfg_clk
     - input 7.5 ns
     -
   * - s_axi_rvalid
     - 1
     - out
     - cfg_clk
     - output 7.5 ns
     - 0 (configuration)
   * - s_axi_rready
     - 1
     - in
     - cfg_clk
     - input 7.5 ns
     -
   * - s_axi_rdata
     - 32
     - out
     - cfg_clk
     - output 7.5 ns
     - 0 (configuration)
   * - s_axi_rresp
     - 2
     - out
     - cfg_clk
     - output 7.5 ns
     - 0 (configuration)
   * - cfg_phase
     - 1
     - out
     - core_clk
     - output 4.2 ns
     - 0 (both resets)
   * - rail_good
     - 1
     - in
     - asynchronous
     -
     -
   * - scan_en
     - 1
     - in
     - constant in each mode
     -
     -
   * - test_mode
     - 1
     - in
     - constant in each mode
     -
     -
   * - scan_in
     - 20
     - in
     - scan_clk
     - input 10 ns
     -
   * - scan_out
     - 20
     - out
     - scan_clk
     - output 10 ns
     - 0 (core)

There are no AXI protection signals. cfg_phase keeps toggling under a lone core or
configuration reset. scan_en and test_mode are low in func and bank_off and high in
scan_shift. In func mode scan_out shows the last flop of each chain.

Partition ports
===============

All inputs except clk, rst_n, scan_en, scan_in and hd_pop are registered at the
partition's port. hd_pop enters the head stage's loop directly. Every output comes
straight from a register whose reset value is 0. The budget column gives the time left
inside the partition and, in parentheses, the external delay that the partition's
constraints apply (core period 8.333 ns less 0.25 ns uncertainty, scan period 40 ns).

.. list-table::
   :header-rows: 1
   :widths: 16 8 8 12 36 20

   * - port
     - width
     - dir
     - clock
     - budget inside (external delay)
     - reset value
   * - clk
     - 1
     - in
     - core_clk, scan_clk
     -
     -
   * - rst_n
     - 1
     - in
     - core_clk
     - 5.08 ns reset tree to recovery (input 3.0 ns)
     -
   * - smp_data
     - 128
     - in
     - core_clk
     - 4.08 ns to the port register (input 4.0 ns)
     -
   * - smp_valid
     - 1
     - in
     - core_clk
     - 4.08 ns (input 4.0 ns)
     -
   * - cfg_skew
     - 128
     - in
     - core_clk
     - 6.08 ns (input 2.0 ns)
     -
   * - cfg_enable
     - 16
     - in
     - core_clk
     - 6.08 ns (input 2.0 ns)
     -
   * - cfg_window
     - 8
     - in
     - core_clk
     - 6.08 ns (input 2.0 ns)
     -
   * - cap_time
     - 21
     - in
     - core_clk
     - 5.08 ns (input 3.0 ns)
     -
   * - hd_pop
     - 1
     - in
     - core_clk
     - 1.383 ns to the head registers (input 6.7 ns)
     -
   * - hd_valid
     - 1
     - out
     - core_clk
     - 1.05 ns from the clock (output 7.033 ns)
     - 0
   * - hd_data
     - 38
     - out
     - core_clk
     - 1.05 ns (output 7.033 ns)
     - 0
   * - hd_wm
     - 24
     - out
     - core_clk
     - 1.05 ns (output 7.033 ns)
     - 0
   * - hd_old
     - 1
     - out
     - core_clk
     - 1.05 ns (output 7.033 ns)
     - 0
   * - hd_active
     - 1
     - out
     - core_clk
     - 1.05 ns (output 7.033 ns)
     - 0
   * - ovf_pulse
     - 16
     - out
     - core_clk
     - 5.08 ns (output 3.0 ns)
     - 0
   * - scan_en
     - 1
     - in
     - constant in each mode
     -
     -
   * - scan_in
     - 4
     - in
     - scan_clk
     - 29.75 ns in scan_shift (input 10 ns)
     -
   * - scan_out
     - 4
     - out
     - scan_clk
     - 29.75 ns in scan_shift (output 10 ns)
     - 0

The budgets of hd_* and hd_pop leave the top 8.083 - 1.05 - 1.383 = 5.65 ns for the
merge loop between the partition's pins. The sample budget leaves the top 4.0 - 3.3 =
0.7 ns from its sample pin to the partition's pin, for the sample buffer, the upper bank's
clamp and the wire across the south strip.

hd_wm is meaningful while hd_active is high. hd_old is high while the head at hd_data is
an old event (specification, section Long evt_ready stall). hd_pop is raised by the top
only in a cycle in which hd_valid is high, and a pop in a cycle with hd_valid low has no
effect.
ovf_pulse[c] is high in each cycle in which at least one event of local channel c is
dropped.

Sample and event words
======================

Sample bit smpP_data[8c+i] is sample i of channel 16P + c, and sample 0 is the earliest.
smpP_valid covers the 16 channels of partition P.

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - evt_data
     - hd_data
     - field
   * - 23:0
     - 23:0
     - timestamp in samples, modulo 2^24
   * - 31:24
     - 31:24
     - transition mask, bit 24 + i set when sample i differs from the sample before it
   * - 37:32
     - 35:32
     - channel (16 * partition + local channel), or the local channel in hd_data
   * - 38
     - 36
     - level before the first transition
   * - 39
     - 37
     - lost, set when events of this channel were dropped since its previous delivered
       event

An event is transferred at a rising core edge where evt_valid and evt_ready are both high.
Once evt_valid is high, it stays high and evt_data stays unchanged until the transfer.
evt_ready may change in any cycle and may be high without evt_valid. While evt_ready stays
high the port delivers one event per cycle as long as events are ready. evt_ready has no
effect while the core domain is in reset.

Register map
============

The byte address is 12 bits and word aligned. awaddr[1:0] and araddr[1:0] are ignored.
Reserved bits read 0 and ignore writes. All registers are cleared by the core reset only.

.. list-table::
   :header-rows: 1
   :widths: 12 12 10 10 56

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - CTRL
     - RW
     - 0x0
     - [0] bank_en, the power request of the upper bank. [31:1] reserved.
   * - 0x004
     - STATUS
     - R/W1C
     - 0x0
     - [1:0] bank state, [2] synchronized rail_good and [3] rail_lost, as in the table
       under STATUS below. [31:4] reserved.
   * - 0x008
     - WINDOW
     - RW
     - 0x0
     - [7:0] cfg_window, unsigned, in samples. [31:8] reserved.
   * - 0x00C
     - TIME
     - RO
     - 0x0
     - [20:0] capture time. [31:21] reserved.
   * - 0x010
     - ENABLE_LO
     - RW
     - 0x0
     - [n] enable of channel n, n = 0 to 31.
   * - 0x014
     - ENABLE_HI
     - RW
     - 0x0
     - [n] enable of channel 32 + n.
   * - 0x020
     - OVF_LO
     - R/W1C
     - 0x0
     - [n] sticky overflow flag of channel n.
   * - 0x024
     - OVF_HI
     - R/W1C
     - 0x0
     - [n] sticky overflow flag of channel 32 + n.
   * - 0x100 + 4k, k = 0 to 15
     - SKEWk
     - RW
     - 0x0
     - byte j ([8j+7:8j]) is the signed skew of channel 4k + j, in samples.

All other addresses are unmapped. Writes to them are ignored and reads return 0, both with
OKAY. A write to TIME is ignored with OKAY. A write to STATUS can only clear rail_lost
(see STATUS below).

Ordering holds for an enabled channel only while its skew is not below -WINDOW. Software
therefore raises WINDOW before it enables a channel with a more negative skew, and lowers
WINDOW only after such channels are disabled.

TIME returns the capture time of a word captured at the edge at which its read data are
taken (the edge A2 below).

STATUS
------

STATUS shows the power state of the upper bank and keeps a record of a lost rail.

.. list-table::
   :header-rows: 1
   :widths: 10 16 10 8 56

   * - bits
     - name
     - access
     - reset
     - meaning
   * - 1:0
     - bank state
     - RO
     - 0
     - State of the bank sequencer: 0 OFF, 1 WAKE, 2 ON. The value 3 does not occur.
   * - 2
     - rail_good
     - RO
     - 0
     - rail_good after its two-stage synchronizer.
   * - 3
     - rail_lost
     - R/W1C
     - 0
     - Sticky record of a rail drop, described below.
   * - 31:4
     - reserved
     - RO
     - 0
     - Read 0.

STATUS[2] follows rail_good two to three core cycles later. The bank state goes to OFF in
the same way whether the board drops VDD_UP (its load switch can do so on over-current,
or when a USB host limits the power) or software clears CTRL.bank_en. rail_lost tells the
two apart.

rail_lost is set at a core edge that ends a cycle in which the bank state is WAKE or ON,
bank_en is high and the synchronized rail_good is low. This is the edge at which the bank
state enters OFF because of the rail (R2 in section Power sequencing at the registers), so
the flag and STATUS[1:0] change together. The first read that shows OFF after such a drop
therefore also shows rail_lost at 1. A read whose data come from the one core cycle
between R1 and R2 shows STATUS[2] low while the state is still WAKE or ON and rail_lost is
still 0. The flag is
not set when the state leaves for OFF because bank_en was cleared, nor when rail_good falls
while the state is already OFF.

A write to STATUS with wstrb[0] and wdata[3] both high clears rail_lost. The clear acts in
the core cycle of the write pulse, as for OVF_LO and OVF_HI, and a set in that cycle wins
(see Where requests meet). Bits 2:0 and the reserved bits ignore writes. The write gets
OKAY, or SLVERR when the core domain is in reset as given under AXI behaviour. Apart from
the core reset, only such a write clears the flag.

Note that the sequencer leaves OFF again by itself when rail_good returns while bank_en
is still set. A read some time after a drop can thus show rail_lost at 1 with the bank in
WAKE or ON, while the events that the bank had queued before the drop have been
discarded.

As an example, software that has set bank_en reads STATUS to learn what became of the
bank, and decides by the value read:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - STATUS
     - meaning
   * - 0x8
     - OFF with the rail low, rail_lost set. The rail dropped while bank_en was set.
   * - 0xC
     - OFF with the rail good, rail_lost set. The rail dropped and has come back, and
       bank_en has been cleared since.
   * - 0xD, 0xE
     - WAKE or ON with the rail good, rail_lost set. The rail dropped and came back while
       bank_en stayed set, and the bank has powered up again.
   * - 0x4
     - OFF with the rail good, rail_lost clear. bank_en is clear, because software cleared
       it or a core reset did.
   * - 0x0
     - OFF with the rail low, rail_lost clear. Either bank_en was cleared before the rail
       dropped, as in a planned power-down, or the rail has not come up since bank_en was
       set.

After a drop, software writes 0x8 to STATUS with wstrb[0] high to clear the flag, and
clears CTRL.bank_en if the bank is to stay off when the rail returns.

STATUS[3] is new in release 1.3. Releases 1.0 to 1.2 read it as 0 and ignore writes to
STATUS, and software on those releases cannot learn of a rail drop from STATUS.

AXI behaviour
=============

The slave is AXI4-Lite on cfg_clk with 32-bit data. It holds at most one write and one
read at a time.

Ready rules:

* awready and wready are registers and rise together, for one cfg_clk cycle, at a cfg_clk
  edge at which awvalid and wvalid are both high, no write response is owed in the cfg_clk
  cycle before that edge (from the handshake until bready takes it), the slave is out of
  reset and no core reset holds ready low.
* arready is a register and rises for one cfg_clk cycle at a cfg_clk edge at which arvalid
  is high, no read response is owed in the cfg_clk cycle before that edge (from the
  handshake until rready takes it), the slave is out of reset and no core reset holds
  ready low.
* A core reset keeps ready from rising at any cfg_clk edge after G1. Ready can rise last
  at G0 when G0 is a cfg_clk edge, or at G1 when G1 is, and then next at the first cfg_clk
  edge at or after E2.
* A master that presents the address without the data (or the reverse) waits until it
  presents both.

Responses are OKAY (0) or SLVERR (2). bvalid with bresp, and rvalid with rdata and rresp,
stay unchanged until bready or rready is high at a cfg_clk edge. SLVERR is returned, with
rdata 0, when the core domain is in reset during the access (below). No other error is
returned.

Byte strobes are honoured per byte. In an RW register only the bytes with wstrb[j] high
are written. In OVF_LO, OVF_HI and STATUS a flag is cleared only when its byte strobe and
its data bit are both high. A write with wstrb 0 changes nothing and gets OKAY.

Timing of a configuration access
================================

A cfg_clk cycle holds two core cycles, and cfg_phase is high in the second. The cfg_clk
edges of an access are named C0 to C3, and A1 and A2 are the core edges that fall midway
between C1 and C2 and between C2 and C3.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - edge
     - write and read
   * - C0
     - The slave sees the valid signals and raises awready and wready, or arready.
   * - C1
     - Handshake. The slave takes address, data and strobes, and lowers ready.
   * - A1
     - The write pulse starts. It is high for the single core cycle from A1 to C2.
   * - C2
     - The written bytes take effect, and flags with a write of one clear. bvalid rises
       with bresp. The read pulse starts and is high for the core cycle from C2 to A2.
   * - A2
     - The read data are taken: the register contents in the core cycle from C2 to A2.
   * - C3
     - rvalid rises with rdata and rresp.

A write gets SLVERR when the core domain is in reset in the core cycle from A1 to C2, and
a read gets SLVERR, with rdata 0, when it is in reset in the core cycle from C2 to A2. A
write and a read accepted at the same edge C1 therefore see the write first. With bready
and rready held high, a new write is accepted every four cfg_clk cycles and a new read
every five.

Near a core reset alone the outcome follows from the handshake's edge C1 and from which of
G0 and G1 is a cfg_clk edge (G2 = G0 + 2 or G0 + 3). The last handshake can fall at G2,
on the edge before the clear, and none falls after it until ready rises again.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - handshake C1
     - G0 a cfg_clk edge
     - G1 a cfg_clk edge
     - write
     - read
   * - G2 - 4
     - G0 - 2
     - G1 - 2
     - OKAY
     - OKAY
   * - G2 - 2
     - G0
     - G1
     - OKAY, performed at G2 and then cleared
     - SLVERR
   * - G2
     - G0 + 2
     - G1 + 2
     - SLVERR
     - SLVERR

Enables and skews
=================

The rules of the effective enable are stated in the specification. At the ports they give
these cycles, with A the edge C2 at which the ENABLE write takes effect:

* cfg_enable and cfg_skew change at the edge C2 of their write. The enable port register
  takes cfg_enable at A + 1, together with the sample word captured at that edge.
* The skew register takes cfg_skew at every edge that follows a cycle in which the enable
  port register is low. After an enable its last load is at A + 1, with the SKEW contents
  after A, and it holds from A + 2 until the next disable. After a disable at A it follows
  cfg_skew again from A + 2.
* When an enable is cleared, words captured at edge A + 1 and later make no event.
* When an enable is set and the channel holds no event, the effective enable rises at
  A + 2, and words captured at A + 2 and later can make events.
* A channel holds an event from the edge that captures the word forming it until the edge
  at which that event leaves through hd_pop, or is dropped. While it holds one, the
  effective enable stays low. It rises at the second edge after the edge a at which its
  last held event left (a + 2), and not before A + 2.
* The skew of an enable is the SKEW value in place at the ENABLE write. A SKEW write that
  takes effect before A applies to it, and one that takes effect after A applies only
  from the next disable and enable, also while the effective enable still waits for held
  events. Two writes take effect at least 8 core edges apart.
* Events that a channel still holds when it is disabled leave with the skew they were
  formed with, whatever SKEW is written meanwhile.

The first valid word after a core reset, and for the upper bank after its power-up, only
loads the last sample.

Power sequencing at the registers
=================================

A state change of tcf_power happens at the first core edge after a cycle in which its
condition holds. With W the edge that enters WAKE, the bank's clock gives its first edge
at W + 1 and iso_en falls at W + 1, the bank reset is released at W + 16 (ON), the bank's
partitions run from W + 17, their first captured word is the one at W + 17, and hd_active
of the bank rises at W + 17. If bank_en is clear or the synchronized rail_good is low in
the cycle before W + 16, the state enters OFF at W + 16 instead of ON. When rail_good
falls, the synchronizer sees it at the first core edge R0 after the fall, STATUS[2] falls
at R1 and the state enters OFF at R2, with iso_en high from R2. If bank_en is still high
in the cycle from R1 to R2, rail_lost (STATUS[3]) rises at R2 too. A CTRL write that
clears bank_en takes effect at its edge C2, and the state enters OFF at the next core edge
with rail_lost unchanged.

The bank's channels start with the SKEW values that the register file holds after W + 16.
Their skew registers take cfg_skew at W + 17, so a SKEW write that takes effect at W + 16
or earlier applies. For a channel whose ENABLE bit is set by W + 16 the skew register
holds from W + 18, the effective enable rises at W + 18, and the word captured at W + 18
is the first that can make an event. A SKEW or ENABLE write that takes effect at W + 17 or
later acts as on a channel of the lower bank, by the rules of section Enables and skews.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - case
     - outcome
   * - Write and read of one SRAM entry in one cycle
     - Never happens. An entry becomes readable in the cycle after its write, so port B
       never reads the entry that port A writes in that cycle. An assertion on each
       tcf_sram checks it.
   * - AXI write and read of one register accepted at one cfg_clk edge
     - The write is performed first and the read returns the new value.
   * - AXI write and read of different registers at one edge
     - Both are performed, each as if alone.
   * - Set of a sticky flag (overflow or rail_lost) and write-one-to-clear in one core
       cycle
     - The flag stays set. The clear acts in the core cycle of the write pulse (A1 to C2):
       a set in an earlier core cycle is cleared, and a set in that cycle or later leaves
       the flag set.
   * - CTRL write that clears bank_en near a fall of rail_good
     - The earlier cause decides, with R1 the edge at which STATUS[2] falls. If the write
       takes effect (its edge C2) at R1 or earlier, the bank leaves for OFF because of
       bank_en and rail_lost stays 0. If it takes effect after R1, the state enters OFF at
       R2 because of the rail and rail_lost is set.
   * - Drops at the staging FIFO and at the queue of one channel in one cycle
     - One pulse of ovf_pulse, and the lost flag is carried as for a single drop at each
       point.
   * - Pop in the cycle that isolation asserts
     - An event popped from the upper bank at the edge where iso_en rises is taken into
       the output stage and delivered once. From that edge on, the bank shows no head, its
       hd_pop is held low and nothing more is popped from it. Its queued events are
       discarded with no lost flag.
   * - Equal timestamps
     - Between channels, in the same or different partitions, the order is free. Within
       a channel the order is kept, and two events of one channel never share a
       timestamp.
   * - SKEW write that takes effect after the ENABLE write that enabled the channel
     - No effect on events until the channel is disabled and enabled again, also while
       the effective enable still waits for held events to leave.
   * - SKEW write while the channel is disabled and still holds events
     - The held events keep their own skew. The new value applies from the next enable.
   * - AXI access during a core reset
     - Ready does not rise after G1, and an access presented then waits for the first
       cfg_clk edge at or after E2. An access whose handshake fell at or before G2 and
       which is performed after G2 gets SLVERR with rdata 0 (section Timing of a
       configuration access).
   * - Configuration reset during a transaction
     - A transaction whose handshake falls on the edge at which the configuration reset
       asserts (the second cfg_clk edge at which cfg_rst_n is sampled low) is not
       performed. An earlier one has been performed, and its response is dropped.

Access in the first cycle after a reset
---------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - reset
     - outcome of an access presented in the first cfg_clk cycle after the reset ends
   * - core alone
     - Ready rises at the first cfg_clk edge at or after E2, the handshake follows one
       cfg_clk cycle later and the access completes with OKAY. Reads return reset values,
       except TIME (the current capture time) and STATUS[2] (the synchronized rail_good).
   * - configuration alone
     - With F0 the first cfg_clk edge at which cfg_rst_n is sampled high, the slave leaves
       reset at F1, ready rises at the next cfg_clk edge, and the access completes with
       OKAY. Register contents are those written before the reset.
   * - both
     - Ready rises at the first cfg_clk edge at which both the slave and the core domain
       are out of reset, and the access completes with OKAY. Reads return what they return
       after the core reset alone.
