Release 1.3: STATUS rail_lost as a metal-only ECO
=================================================

Release 1.3 adds the sticky flag STATUS[3] rail_lost ("Timing capture front-end:
interface", section STATUS) to release 1.2's top as a metal-only change on its spare
cells. The partitions are release 1.2's. rtl/ stays the frozen RTL of the base layers,
and the change is eco/status_rail_lost.patch, which make eco-src applies to a copy of
rtl/, tb/ and the bank-off bench in build/eco/src.

The change
----------

The ECO stage (make final LEVEL=tcf_top BUILD_DIR=build/tcf_top_eco
ECO_FROM=build/tcf_top) copies the base's routed build and runs
flow/tcf_top/eco_rail_lost.tcl on its routed database:

* The STATUS decode (bus_address equal to 1) from the address registers, the clear
  (write pulse, wstrb[0], wdata[3]), the flag's next state and the read into
  local_word[3] are built on the spares of axi0, axi1 and north00, which stand at the
  AXI slave. The flag is spare_axi0_flop0, which keeps its clock tap and its place in
  scan chain 16; its D and RESET_B are joined, the reset from the trunk's tap
  rst_trunk_www_2.
* The set term needs the sequencer's live and on and the synchronized rail_good, which
  stand 5.6 mm east. The first try took the copies of bank_state and rail_good that run
  west to the read mux and built the set term at the AXI slave. Those copies arrive late
  through the strip's inverter chains, and the flag's D missed setup by 1.153 ns at the
  slow corner (u_power.on to spare_axi0_flop0). The set term ((live or on) and not
  rail_good) is now formed from the registers' own outputs on two NOR2 of cluster power
  and sent west through the buffers of the north clusters, one every 359 um (16 buffers,
  power and north15 to north01), where bank_en joins it. The first try also took the
  flag's reset from bank_en's own reset net, the end of a chain of small buffers, which
  slowed the recovery of every register behind it; the reset now comes from the
  trunk's tap.
* No cell is added, removed or moved. Only the nets whose pins change are routed again:
  a net that loses a pin loses its wires, a net that only gains a pin keeps them and the
  router adds the branch, and the new nets keep to Metal2 and Metal3. Antennas are cured
  with metal bridges alone.

The spares used, the nets created and the layers changed are in runs/eco_tcf_top.rst
(written by make eco-record): 39 spares of six kinds, 38 new nets, 87 nets whose pins
changed, and 88 nets whose wiring differs from release 1.2's. Metal1, TopVia1 and above
are unchanged. The new nets keep to Metal2 and Metal3. Metal4 changes on 20 nets and
Metal5 on 16, every one a design net that gained a pin (the ten address bits, bank_en,
the write and read pulses, wstrb[0], wdata[3], live, on, the reset trunk's tap, the
flag's own scan output and local_word[3]'s old D net). These nets keep their wires when
the ECO joins a pin to them, but the router's incremental route, whose guides they get
anew, still routed each of them again whole. A first ECO that also destroyed their wires
changed Metal4 on 45 nets; keeping the wires and holding the new nets to Metal2 and
Metal3 brought that to between 18 and 23 on the top builds of this release (20 on the
released one). Holding
those nets' old Metal4 and Metal5 wires fixed was not tried. One net that
the ECO did not touch moved on Metal2: clk_trunk_delay_3_net, a net of the clock trunk
beside the register file, which the router shifted to make way. The [frozen] check's
clock_tree item compares the tree's cells, places and sinks, and passes.

Bench
-----

The patch extends the reference model with the flag, followed edge by edge with the
synchronizer and write timing of the interface document, and judges every STATUS read
against it. Directed cases sit in existing runs, since the bench has its twelve:
bank_off (a rail pulse with bank_en clear, a power request without the rail), bank_cycle
(a drop in ON and in WAKE, writes that keep the flag in OFF and in ON, write-one-to-clear
with and without wstrb[0] and wdata[3], bank_en cleared, a drop while OFF, and sweeps of
a STATUS clear and of a bank_en clear against the rail drop from -4 to +4 cycles, which
must hit the same-cycle cases) and resets (core reset clears, configuration reset
alone keeps, both clear). The random run drops the rail in ON and WAKE and writes
STATUS with random data and strobes. bank_cycle grew from 4,716 to 6,338 cycles and
resets from 3,000 to 3,166.

Sign-off's mutant draw of the ECO's RTL (27 of 30 and 18 of 20 caught, as the base's)
put no mutant into the new logic. ``make -f tests/tests.mk eco-mutants`` makes 49 by
hand (each term of the set and the clear stuck or inverted, each address bit of the
decode flipped, the flag's hold, set, reset and read) and runs bank_cycle and resets on
each: all 49 are caught, and ``eco-mutants-planted`` sees 39 of them survive a run
without a rail drop. The bench fails on the RTL without the flag (bank_cycle, resets
and idle_high).

Sign-off and checks
-------------------

Whole sign-off run of signoff/tcf_top_eco.toml with ``--record``: SIGNOFF PASS, 32 checks.

::

   PASS  frozen       6 of 6 items passed
           pass base_layers: 0 changes
           pass pins: 0 changes
           pass pin_order: 0 changes
           pass outline: 0 changes
           pass ports: 0 changes
           pass clock_tree: 0 changes
   PASS  equiv        registers: 1136 of 1136 registers' next states proved equal to the synthesised netlist
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=88

Timing by the views, setup at the slow corner and hold at the fast one, before and after
the ECO:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3
   * - sign-off, worst over the modes
     - +0.578 / +0.041 ns
     - +0.580 / +0.042 ns
   * - flow's final timing, func
     - +0.525 / +0.049 ns
     - +0.529 / +0.050 ns
   * - both levels flat, worst over modes and corners
     - +0.589 / +0.039 ns
     - +0.591 / +0.039 ns
   * - static drop, VDD / VSS / VDD_UP
     - 0.742 / 0.619 / 0.412%
     - 0.742 / 0.619 / 0.412%

The flag's own paths are not among the worst. In the flow's final timing at the slow
corner in func, the flag's D (set term across the strip through 16 spare buffers, and
the clear) has +1.60 ns of setup and +0.94 ns of hold, and local_word[3]'s D +2.70 ns of
setup. Own checks on the ECO's layout: flat timing met in every mode and
corner; the scan flush of all 20 chains, with the flag's flop in chain 16; the isolation
structure; the strict antenna deck, worst 159.63 of 200; the drop along the partitions'
pins, whose grid the ECO does not touch; and the four-state run with the upper bank
unknown, which now reads STATUS after each power-down against the model:

::

   STATUS 00000000 after the power-down by bank_en, rail_lost 0 as the model has it
   STATUS 00000008 after the power-down by rail_good, rail_lost 1 as the model has it
   PASS iso-netlist (top): 3641 events checked, 2447 of the lower bank while the upper bank was off and unknown

The same run on release 1.2's top fails at the STATUS read after the rail drop
(STATUS 00000000, expected 8), which make signoff checks.

Release runs
------------

Releases 1.2 and 1.3 are commit 262579e. On a clean checkout of it with an empty build
folder (work tree clean):

* ``make signoff`` rebuilt the partition, release 1.2's top and the ECO to the same DEF
  files, byte for byte, as the layouts of the ``--record`` runs, and passed all 34 steps
  in 2,623 s: the three whole sign-off runs (SIGNOFF PASS for tcf_part, tcf_top and
  tcf_top_eco, with their figures within 2% of runs/signoff.csv), flat timing with
  either top, the scan flush of every chain of both tops, the four-state runs of both
  tops and the ECO's STATUS reads, the isolation structure of both final netlists, the
  drop along the partitions' pins, the reset runs of both RTLs, the 49 hand-made
  mutants, the strict antenna deck on all three GDS files, and each check's planted
  failure.
* ``signoff run --release`` ended SIGNOFF PASS for signoff/tcf_part.toml (30 checks),
  signoff/tcf_top.toml (31) and signoff/tcf_top_eco.toml (32). The release bars leave
  the kit's extra DRC rules out above 10,000 cells.
* ``make handoff`` wrote release 1.3's views (the manifest reads "release 1.3 (the
  metal-only ECO of release 1.2's top)"), ``make handoff HANDOFF_RELEASE=1.2`` release
  1.2's, and ``make handoff-planted`` passed.

::

   34 passed, 0 failed
   SIGNOFF PASS tcf_part: 30 passed; not applicable: lock, frozen, levels, faults
   SIGNOFF PASS tcf_top: 31 passed; not applicable: lock, frozen, faults
   SIGNOFF PASS tcf_top_eco: 32 passed; not applicable: lock, faults

The clean checkout has no lock folder beside it, so its lock check is not applicable;
in the working tree ``signoff lock`` passes.

