=============================================
Timing capture front-end: integration notes
=============================================

The front-end is a hard block of 6,865.92 by 1,144.32 um (release 1.9) that sits between
the deserializers to the south and the memory controller to the north. It takes 64
channels of 8-bit sample words at 120 MHz and delivers one time-ordered stream of events,
configured through AXI4-Lite. Channels 32 to 63 are on their own supply, VDD_UP,
which the board may switch off. The ports and registers are specified in "Timing capture
front-end: interface".

Pins and budgets
================

The budgets are the external delays that the block's constraints assume, with inputs
driven by sg13g2_buf_4 and outputs loaded with 20 fF. The chip must meet them on its
side.

.. list-table::
   :header-rows: 1
   :widths: 16 30 26 28

   * - group
     - ports
     - side
     - budget
   * - samples
     - smpP_data[127:0], smpP_valid, P = 0 to 3
     - south, under partition P
     - input 3.3 ns, core_clk
   * - events
     - evt_valid, evt_data[39:0], evt_ready
     - north, middle
     - 4.2 ns each way, core_clk
   * - configuration
     - s_axi_aw*, s_axi_w*, s_axi_b*, s_axi_ar*, s_axi_r*
     - north, west end
     - 7.5 ns each way, cfg_clk
   * - configuration phase
     - cfg_phase
     - north, west end
     - output 4.2 ns, core_clk
   * - clock and resets
     - clk, rst_n, cfg_rst_n
     - north, middle, next to the event pins
     - asynchronous resets
   * - power status
     - rail_good
     - north, east half
     - asynchronous
   * - test
     - scan_en, test_mode, scan_in[19:0], scan_out[19:0]
     - south, both ends
     - 10 ns each way, scan_clk
   * - supplies
     - VDD, VSS, VDD_UP
     - north edge, TopMetal2
     - five taps per rail, 10 um wide

The pin order of each level, every pin with its side, layer, position and width in
order along each edge, is in doc/pins/tcf_top.pins and doc/pins/tcf_part.pins (generated
from the routed layouts by make pins, and held to them by sign-off). Signal pins of the
top are on Metal4, 0.26 um wide, on the north and south edges only.

The sample pins of partition P lie in the gap between its two south banks. Each
deserializer feeds the block directly below the partition that serves it. Sample bit
smpP_data[8c+i] is sample i of channel 16P + c, and sample 0 is the earliest.

Supply taps
===========

Each tap is a TopMetal2 pin 10 um wide that reaches the die's north edge (y = 1,144.32 um),
where the chip's TopMetal2 straps meet it. Behind the taps each rail has a 12 um TopMetal2
strap along the north edge. The outermost is the one of VDD and VSS whose rail runs along
the core's north edge, then the other, then VDD_UP. In release 1.9 VSS runs from
y = 1,125.78 to 1,137.78 um, VDD from 1,108.78 to 1,120.78 um, and VDD_UP from 1,091.78 to
1,103.78 um over the east half (x from 3,432.96 um). A tap's stub passes through gaps in
the straps north of its own. The block's TopMetal2 keeps the kit's rule TM2.bR (5 um
beside a line wider than 5 um over a parallel run of more than 50 um), and its outer strap
ends 6.54 um inside the die's north edge. The tap centres are:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - rail
     - x of the tap centres (um)
   * - VDD
     - 692.69, 2,062.70, 3,432.72, 4,802.74, 6,172.75
   * - VSS
     - 732.69, 2,102.70, 3,472.72, 4,842.74, 6,212.75
   * - VDD_UP
     - 3,775.44, 4,460.40, 5,145.36, 5,830.32, 6,515.28

These are the positions of release 1.9's layout, as of release 1.8's.
flow/tcf_top/supply_pins.tcl places them, at the middles of five equal shares of each
strap, and writes them to signoff/tcf_top.sources.toml, which the sign-off's drop
analysis takes as its feed points.

Clock and cfg_phase
===================

clk is the 120 MHz core clock. The block divides it by two for its AXI slave, and the AXI
ports are timed against that divided clock (16.667 ns). The AXI master runs on the same
clk and uses cfg_phase as a clock enable. cfg_phase is high in the core cycle before each
edge of the divided clock. The master changes its AXI outputs and samples the slave's
outputs only at core edges that follow a cycle with cfg_phase high, and holds them across
both core cycles in between. A master on a separate gated copy of clk, enabled by
cfg_phase, works the same way.

The block's clock insertion delay, from the clk pin to the mean arrival at the top's own
registers, is 3.18 ns at the slow corner, 2.02 ns at the typical and 1.40 ns at the fast
(sign-off's parasitics of release 1.2's layout, the top's 1,180 registers with the spare
flops; release 1.1 had 3.04, 1.94 and 1.34 ns). Release 1.3 keeps release 1.2's tree.
The partitions' registers are clocked with them: each partition's clock pin is driven
its view's insertion delay ahead. The port
budgets above count from that mean arrival.

cfg_phase keeps toggling through a lone core or configuration reset. It stays low while
both resets are low. Once the first of them is released, cfg_phase first rises at the
third edge at which that reset is sampled high, so the first edge of the divided clock is
the fourth.

Reset sequence
==============

At power-on both rst_n and cfg_rst_n are held low while the supplies and clk come up. With
both low, the block is cleared asynchronously and clk need not run. The two resets are
then released while clk runs, in either order. Each is synchronized inside the block, and
the core logic runs from the third edge at which rst_n is sampled high. The AXI slave
accepts its first access once both its own reset and the core reset are released, and
until then it holds its ready outputs low.

Each reset may also be asserted alone in operation. cfg_rst_n takes effect at the second
edge of the divided clock at which it is sampled low. rst_n, first sampled low at core
edge G0, keeps the AXI slave's ready outputs from rising after G0 + 1 and clears the core
logic right after the next edge of the divided clock, G0 + 2 or G0 + 3. Each reset must
stay low for at least two core cycles (rst_n) or two cycles of the divided clock
(cfg_rst_n). A shorter pulse may be missed, and a one-cycle pulse of rst_n may also clear
the core logic for one cycle.

* rst_n alone clears capture, queues, the event output, the overflow flags and all
  registers, and turns the upper bank off. The AXI slave keeps running and accepts no
  access while the core logic is in reset. An access accepted before and performed while
  the core logic is in reset gets SLVERR.
* cfg_rst_n alone clears only the AXI slave. Capture, the event stream and the register
  contents continue. A transaction in progress is dropped without a response, and the
  master must not wait for it across the reset.

After a core reset, software writes WINDOW, the SKEW registers and the ENABLE registers,
in that order, and then requests the upper bank if it is wanted. WINDOW must be at least
the magnitude of the most negative enabled skew (a skew of -40 samples needs a window of
40 or more), because the time order holds only for such channels.

Power sequencing
================

rail_good tells the block that VDD_UP is within its range. It must follow these rules:

* It is driven from the VDD side and is free of glitches. It may change at any time with
  respect to clk.
* It rises only after VDD_UP is within its range.
* It falls at least four core cycles (33.3 ns) before VDD_UP falls below 1.08 V. The block
  isolates the upper bank within three core cycles of the fall (two-stage synchronizer and
  the sequencer's register), and the fourth cycle is margin.

To power the upper bank up, the board switches VDD_UP on, rail_good rises, and software
sets CTRL.bank_en (the two may come in either order). The bank clock starts with the bank
held in reset, and 16 cycles later the bank leaves reset. STATUS reads 2 (ON) from then
on. Channels 32 to 63 then deliver events from their second valid word onward, with the
skews and enables held in the registers.

For a planned power-down, software clears CTRL.bank_en and waits for STATUS[1:0] to read
0 (OFF) before the board drops VDD_UP. An unplanned drop is covered by the rail_good rule.
Either way the bank's queued events are discarded, and the overflow flags keep their
values. From release 1.3, STATUS[3] (rail_lost) records a drop of the rail while bank_en
was set, so software can tell it from its own power-down, and clears it by writing one
to it ("Timing capture front-end: interface", section STATUS). Releases 1.0 to 1.2 read
it as 0.

The power intent is in upf/tcf_top.upf. It declares the supply ports VDD, VDD_UP and VSS,
the two domains, the power states (all on, and upper bank off), and the isolation of the
bank's inputs and outputs, clamped to 0 by gates on VDD. The clamps stand at the bank's
pins with no cell between a bank output and its clamp (make -f tests/tests.mk iso-final,
on the final netlists), and a four-state run of the final netlists with the bank forced
unknown from the isolation edge keeps the 32-channel stream matching the reference model
through both kinds of power-down, then restores 64-channel capture (iso-netlist-top).

The static drop at the peak workload is 0.62% on VDD, 0.83% on VSS and 0.47% on VDD_UP at
the top, with 0.02% inside each partition, fed at the five taps of each rail (release
1.6's sign-off runs; about 0.78%, 1.04% and 0.59% at 1.25 times the peak, scaled
linearly). The chip's grid adds its own drop up to the taps, within the 2% less these.

Scan
====

Scan shift runs at 25 MHz on clk with all rails on, scan_en and test_mode high, and rst_n
and cfg_rst_n held high. test_mode bypasses the reset synchronizers, opens the clock gates
during shift, releases the isolation and runs the bank clock.

.. list-table::
   :header-rows: 1
   :widths: 24 30 46

   * - scan_in, scan_out bits
     - chains
     - pins
   * - 3:0
     - partition 0
     - south, west end
   * - 7:4
     - partition 1
     - south, west end
   * - 11:8
     - partition 2
     - south, east end
   * - 15:12
     - partition 3
     - south, east end
   * - 17:16
     - top
     - south, west end
   * - 19:18
     - top
     - south, east end

scan_en and test_mode are placed at the west end. In functional use both are tied low.
The chains hold the spare flops too: in release 1.7 the partition's chains hold 1,239,
1,239, 1,238 and 1,238 flops and the top's own chains 297, 297, 296 and 297 (final
netlists, shifted through by make -f tests/tests.mk scan-flush).

Stuck-at test program
---------------------

Each level's stuck-at patterns are handed over as a STIL (IEEE 1450-1999) program with a
test report (make -f tests/stil.mk stil test-report LEVEL=...). The partition is tested
as a core with every port on a tester pin, the top through its twenty chains. Both
waveform tables run at 40 ns a cycle.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - event
     - time in the cycle
     - note
   * - inputs forced
     - 0 ns
     - non-return for every input but clk
   * - outputs strobed
     - 24 ns
     - edge strobe, X masks a bit
   * - clk rises
     - 28 ns
     - return-to-zero pulse, after the strobe
   * - clk falls
     - 38 ns
     -

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - procedure
     - cycles
   * - test_setup
     - one cycle with test_mode and both resets high, scan_en low
   * - load_unload
     - the longest chain's length in shift cycles, scan_en, test_mode, rail_good and
       both resets high, every other input low
   * - capture
     - inputs forced and outputs strobed, then one clk pulse with scan_en low
   * - capture_shift
     - the same with scan_en high, for the chain test that opens the set
   * - capture_reset
     - inputs forced and outputs strobed, one cycle with the pattern's resets low and clk
       low, one cycle with both resets high again

Scan data are in shift order. The first character of a scan-in string is applied in the
first shift cycle and ends in the cell next to scan_out, and a chain shorter than the
longest is padded with zeros at the front. The first character of a scan-out string is
strobed in the first shift cycle, before the first pulse, and holds the cell next to
scan_out; the padding of a shorter chain is masked at the end. The unload of a pattern is
strobed during the load of the next, and a last load_unload unloads the last pattern.
ScanCells lists the cells from scan_in to scan_out with a "!" where the data invert, and
ScanInversion gives the inversion from scan_in to scan_out. The conditions that STIL has
no statement for (test_mode held, all rails on, the SRAMs' read data masked) are stated
in an annotation of the header.

The program is read back against the pattern file bit by bit, read a second time by the
Semi-ATE STIL parser and compared vector by vector, and applied cycle by cycle to the
final netlist in the simulator with every strobe compared (make -f tests/stil.mk
stil-check stil-crosscheck stil-sim).

Applying the stuck-at patterns
------------------------------

The chip applies the top's program with the block's pins reachable from the tester, which
the chip's own test access must give: every input of tcf_top driven, every output
observed, and clk from the tester at 25 MHz. The protocol is in the specification
(section Test). In short:

* VDD, VDD_UP and VSS are all on, and the upper bank is powered before test_mode rises.
  With test_mode high the bank's clock runs and its isolation is released, so a bank left
  unpowered would return unknown values on chains 8 to 15 and on the merge's outputs.
* test_mode is high for the whole program, scan_en follows the program (high in shift,
  low in capture), and rst_n and cfg_rst_n stay high except in the reset captures, which
  pulse them low with clk held low.
* rail_good is driven by the program like any other input. In test mode it only reaches
  the bank sequencer's synchronizer, whose state the program loads and reads.
* The SRAMs need no set-up. Their read data is masked in every strobe, so their contents
  after power-up do not matter, and the program does not test the arrays.

The partition's program is for testing one partition as a core (its ports as the
tester's pins), for example in a test chip or through a wrapper. In the chip, the top's
program covers the partitions through the top's chains.

The set does not cover transition or other delay faults, because no mode captures at
speed, nor the SRAMs' arrays, since the specification has no memory BIST, nor IDDQ.
The logic that writes and reads the SRAMs is tested only where a flop or a port sees it.
The rest is counted as ATPG-untestable in the test report, by unit. The shortfall
against the aim of 98% test coverage, by cause and with the base-layer change that would
recover each part, is in runs/release_1_4.rst.

Spare cells
===========

Both levels hold spare cells in their base layers from release 1.2, so that a functional
change can be made in metal alone. The plan is in the specification (section Spare
cells), and every spare with its cell, cluster, place and tie nets is listed in
runs/spares_tcf_part.rst and runs/spares_tcf_top.rst.

* A spare is named spare_CLUSTER_KINDN (spare_axi0_nand21, say). Its inputs sit on the
  cluster's tie nets (spare_CLUSTER_tielowN_net, spare_CLUSTER_tiehigh0_net), its
  outputs are open, and the gates, ties and tie nets are dont_touch: clear the flag on
  what an ECO touches.
* A spare flop is clocked from the level's clk net ahead of every clock gate, with the
  register file's own flops at the top, and is stitched into a scan chain with its scan
  enable on scan_en. An ECO that takes one joins its D and RESET_B and keeps its clock,
  scan input and output, so the chains, the clock tree and the scan flush stay as they
  are. Its reset should come from the reset trunk, not from the end of a chain of small
  buffers (release 1.3 took it from rst_trunk_www_2).
* The top's clusters along the north strip are 359 um apart. A signal that must cross
  the strip can use the buffers of the clusters on its way as repeaters, as release 1.3
  does for its set term.
* Keep the ECO's new nets on Metal2 and Metal3 to leave Metal4 and above alone, route
  again only the nets whose pins change, and cure antennas with metal bridges, since a
  diode is a base layer. flow/tcf_top/eco_rail_lost.tcl, release 1.3's ECO on release
  1.2's top, is the worked example. It runs at commit 1359db5, outside the build.
* Sign off the change with a [frozen] table that keeps base_layers, as
  signoff/tcf_top_eco.toml does: it fails on any cell added, removed, moved or resized.
* Releases 1.6 to 1.9 lay both levels out from rtl/, rail_lost included, and have no
  ECO, so no spare of either level is in use. runs/spares_tcf_top_eco.rst counts the spares that
  release 1.3's ECO left free on release 1.2's top, and runs/tcf_top_eco_spares.rst
  describes the pictures of that ECO's clusters and nets.

Fill and density
================

From release 1.5 both levels are filled (specification, section Fill and density). The
partition fills Activ, GatPoly and Metal1 to TopMetal1 inside its outline, and the top
fills the same layers in its strips and channels and TopMetal2 over the whole die. All
fill is floating. Metal fill is in the routed database and the DEF (FILLS), on the
kit's fill datatype in the GDS; Activ and GatPoly fill is in the GDS alone, in the top
cell of each level. Metal1 to Metal4 fill is drawn 0.6 um from other metal in shapes of
1 to 5 um (the kit allows 0.42 um), Metal5 and the top metals with the platform's rules,
and the kit's Activ squares are joined by smaller Activ rectangles where they do not fit.

* The block's fill stops 2 um inside its edge, and the top's fill keeps 2 um from each
  partition's edge. The chip's fill may come up to the block's edge but must not enter
  it, and keeps the kit's fill spacing from the block's shapes at the edge (its pins
  and the TopMetal2 supply straps).
* At the top, clock wires keep the fill 2 um off on their own layer, and signal nets
  routed longer than 500 um keep it 1 um off. Fill above and below them stays.
* The fill was timed as ground, a bound from above on floating fill; its cost at each
  level, by the views and flat, is in runs/release_1_6.rst and in the fill timing tables
  (runs/fill_timing_tcf_part.txt, runs/fill_timing_tcf_top.txt). The timing views
  and the SPEF files of the hand-off are sign-off's, whose extractor leaves fill out. A
  chip team that extracts with fill will see the top's setup slack fall by up to that
  amount.
* The densities that the block brings to the chip's windows along its edges are in the
  density tables (runs/density_tcf_top.rst, table of the windows along each edge).
* The chip must still fill its own area, and meet the kit's global density rules over
  the whole chip. The filled top meets every density rule of the kit over its own die
  but the global Activ minimum, which it misses by about two thirds of a point (its
  density table), so the chip's Activ fill around the block must make that up; the
  partition alone does not meet the global Metal2 minimum, which the top's strips make
  up.

Release 1.3 against release 1.2
===============================

Release 1.3 is release 1.2 with STATUS[3] rail_lost added as a metal-only ECO on the
top's spares. The partitions, their GDS and views, the top's base layers (every cell,
tie and fill cell in its place), the pins, the outline, the clock tree, the scan
chains, the supply taps and the power intent are release 1.2's. The ECO takes 39 spares
of six kinds from the clusters axi0, axi1, north00 and power and from the buffers of
north01 to north15, creates 38 nets and routes again the 87 nets whose pins changed.
The record is runs/eco_tcf_top.rst, and the run records are runs/release_1_3.rst.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - layers
     - against release 1.2
   * - base layers and Metal1
     - unchanged
   * - Via1 to Metal5
     - changed on the nets of the ECO and on the few that the router moved beside them
       (runs/eco_tcf_top.rst counts them by layer)
   * - TopVia1, TopMetal1 and above
     - unchanged

So the masks from Via1 to Metal5 are made again for release 1.3, and all others are
release 1.2's.



What the chip must add
======================

* Fill over the chip's own area, and the kit's global density rules over the whole chip
  (the block's fill and density are above).
* The antenna check at the chip's level. Within the block the kit's antenna rules pass,
  and a stricter copy of its deck, which counts no diode that only a higher metal joins,
  finds no gate above 80% of the limit on the top's GDS (worst ratio 159.63 of 200 in releases
  1.2 and 1.3, 159.96 in release 1.1).
  Both levels are repaired with a 20% margin, which a chip wire that joins one of the
  block's pins can use.
* The kit's extra DRC rules over the top: the partition passed them, the top's run left
  them out, as a release does over 10,000 cells.
* The supply grid up to the taps, and a glitch-free rail_good that falls at least four
  core cycles before VDD_UP leaves its range.

Not checked
===========

* Leakage and behaviour of the upper bank's cells with VDD_UP off: the four-state run
  models the bank as unknown, and the checks take every supply as on.
* Timing of the partitions inside the top's sign-off is by their views; flat timing of
  both levels with sign-off's parasitics is the project's own check (make loop). The
  views read the merge loops that leave and re-enter one partition 0.116 ns more
  pessimistic than flat timing (below).
* Dynamic drop and electromigration: the drop analysis is static, and current density is
  reported by sign-off but not judged.

Hand-off views
==============

make handoff builds the views from the signed-off layouts into build/handoff/tcf_part
and build/handoff/tcf_top, and none of them is kept in the repository except the pin
orders. It hands off release 1.9: the fill stage's layouts of both levels, laid out from
rtl/, with the reports of their own sign-off runs, each level's density table and its
stuck-at test program. Earlier releases are handed off at their own commits. The manifest
names the release.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - view
     - contents
   * - layout
     - routed database (ODB) and DEF of each level; GDS of tcf_part, and of tcf_top merged
       with the partitions and the SRAM macros
   * - LEF
     - abstracts of tcf_part and tcf_top
   * - Liberty
     - timing views of tcf_part and of the whole tcf_top at the slow, typical and fast
       corners, each written in a session of its own from the routed level's extraction
       at that corner (the kit's rules, the technology's via resistance, the corner's
       capacitance factor) and the Liberty that sign-off reads
   * - netlist
     - routed Verilog netlists of both levels, with and without physical-only cells
   * - SPEF
     - parasitics of both levels at each timing corner, the files that sign-off
       extracted and timed, copied unchanged; the manifest says so
   * - SDC
     - constraints of each level in each mode (func, bank_off and scan_shift at the top;
       func and scan_shift in the partition), each read on the final netlist with no
       unmatched object and no unconstrained endpoint, and written out as read
   * - UPF
     - power intent of tcf_top
   * - pin orders
     - pin order of both levels (also doc/pins)
   * - results
     - sign-off's static drop reports of each rail, the isolation check of the final
       netlists, and the log of the four-state run of the final netlists with the upper
       bank forced unknown
   * - test
     - the level's stuck-at STIL program, its test report and its fault list
       with each fault's class (the partition tested alone, and the flat top through its
       twenty chains)
   * - manifest
     - the SHA-256 of every file and the commit that built it

The top's sign-off by the partition's views reads hold within 9 ps of flat timing with
sign-off's parasitics in every mode and corner, and setup of the paths between
partitions within 16 ps. The merge loops that leave and re-enter one partition read
116, 74 and 52 ps more pessimistic by the views at the slow, typical and fast corners:
launch and capture share the partition's own clock tree, whose on-chip variation flat
timing gives back and a Liberty model cannot (runs/correlation.rst). A chip that closes
such a path on the views is on the safe side. The SPEF files are the ones that
sign-off timed. Read with them on the handed-off netlist in the router's timer, the
constraints of each mode time within 1 ps of sign-off wherever a register or an input
decides the figure, but for the top's bank_off setup at the slow corner, which reads
8 ps more. Elsewhere it reads 15 to 280 ps less slack, mostly where an output with a
budget from a reference register decides the figure (the partition's head and scan
outputs, the top's scan and AXI read outputs in scan_shift): the router's timer takes
the reference's arrival from the other side of its window than sign-off does
(runs/release_1_1.rst).
