Release 1.1 runs
================

Release 1.1 keeps the RTL, the outline, the floorplan and the constraints of release
1.0, and changes how the flow estimates, extracts and times, how the timing views are
written, which SPEF is handed off, and how antennas are repaired (correlation.rst gives
the causes). Both levels were laid out again with these changes and closed without an
ECO stage: no run left a violation for one to mend.

Closure
-------

Each row is a build of both levels from the working tree, with sign-off's timing checks
run alone (``--only slack``) on it, and flat timing of both levels (``make loop``) with
those runs' netlists and parasitics. Slack is in ns, setup at the slow corner and hold
at the fast corner: the flow's in func, sign-off's and flat worst over the modes.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - build
     - partition, flow / sign-off
     - top, flow / sign-off
     - flat setup / hold
     - worst strict antenna ratio (router's check)
   * - platform's layer values, LEF vias, corner factors
     - +0.089 / +0.099, +0.079 / +0.074
     - +0.219 / not run, +0.128
     - not run
     - not run
   * - layer values fitted to sign-off's extraction
     - +0.142 / +0.151, +0.074 / +0.072
     - +0.316 / +0.374, +0.050 / +0.045
     - +0.386 / +0.049
     - not run
   * - top's repair margins at 0.1 ns setup and 10% slew and capacitance
     - as above
     - +0.562 / +0.633, +0.080 / +0.077
     - +0.540 / +0.072
     - not run
   * - antenna margin also on the detailed routes, jumpers allowed
     - +0.142 / +0.151, +0.074 / +0.072
     - +0.074 / +0.149, +0.098 / +0.094
     - +0.265 / +0.072
     - 158.9 / 160.0
   * - the same with diodes alone on the detailed routes
     - as above
     - +0.075 / +0.137, +0.127 / +0.128
     - +0.232 / +0.066
     - 199.7 / 198.9

The top's repair margins came down from 0.4 ns of setup and 20% of slew and capacitance,
which covered the old gap between the flow and sign-off, to 0.1 ns and 10%. Trials with
the top's hold margin at 0.05 ns left the sample inputs into the partitions with 0.031
ns of hold at the fast corner in the flow, against 0.080 ns at 0.15 ns of margin, so the
hold margin stays at 0.15 ns.

With the margin held at global route only, the ratios after detailed routing reached
199 of 200 again; the margin now also runs on the detailed routes. There it needs the
router's jumpers: with diodes alone it left 199.7 in the partition. The fourth row is
the release.

The top's synthesis reads the partition's slow view, so every new partition layout gave
a new top netlist, and with it a new top layout: between the last three rows the top's
setup at sign-off moved from +0.633 to +0.149 and +0.137 ns with the partition's timing
unchanged. In the release the merge loop from u_part3's head back into u_part3 decides
it.

Release runs
------------

The exit criteria were run on a clean checkout of commit 84b63aa, the release, with an
empty build folder: ``make signoff``, then the sign-off command's ``--release`` runs of
both levels and ``make handoff`` on its results. The commits after it add only these
records and wording to the README, doc/ and runs/. make signoff rebuilt both levels to
the DEF files of the working tree's build and of the earlier clean checkout of a306093
(SHA-256 4c66928d...63257c7 for tcf_part and 5204d3cc...1d75f8fe for tcf_top), and every
sign-off figure equals the one in signoff.csv.

``make signoff`` passed all 20 of its steps in 58 minutes (3,504 s):

.. list-table::
   :header-rows: 1
   :widths: 62 12 26

   * - step
     - time
     - result
   * - partition to GDS, its views and pin order
     - 84 s
     - 18,913 cells synthesized; no router violation
   * - top to GDS and its pin order
     - 110 s
     - 7,726 cells synthesized; no router violation
   * - isolation structure of the final netlists, and its planted faults
     - 3 s, 22 s
     - passed; all five planted faults found
   * - sign-off of tcf_part
     - 2,079 s
     - SIGNOFF PASS, 31 passed (not applicable: frozen, levels, faults)
   * - sign-off of tcf_top
     - 785 s
     - SIGNOFF PASS, 32 passed (not applicable: frozen, faults)
   * - floorplan and scan rules of tcf_part, of tcf_top
     - 1 s, 0 s
     - passed; 51.4% and 55.0% placed
   * - both levels timed flat in every mode and corner, and the planted cut period
     - 58 s, 4 s
     - setup +0.265 ns, hold +0.072 ns worst; the cut period failed
   * - supply drop along the partitions' pins, and its planted grids
     - 9 s, 11 s
     - 0.0038% on VDD at the peak with a uniform load; the planted grids failed
   * - four-state reset runs, isolation structure from the RTL
     - 3 s, 5 s
     - passed
   * - scan shift through the partition's chains, through the top's
     - 1 s, 4 s
     - chains of 1,205, 1,204, 1,204 and 1,204 flops in the partition and 284, 283,
       283 and 284 of the top's own; 0 mismatches
   * - four-state run with the upper bank unknown, and with a clamp enable tied off
     - 123 s, 202 s
     - 3,649 events checked, 2,426 of them while the bank was off; both planted
       netlists failed
   * - strict antenna deck on tcf_part, on tcf_top (beside the sign-off runs)
     - 622 s, 1,352 s
     - worst ratio 158.85 and 159.96 of 200 (79.4% and 80.0%), at most 90%

``signoff run signoff/LEVEL.toml --release`` on the build of make signoff, each into a
folder of its own, side by side at seven threads after make signoff had ended:

- tcf_part: SIGNOFF PASS, 31 passed (not applicable: frozen, levels, faults), 12 minutes.
- tcf_top: SIGNOFF PASS, 32 passed (not applicable: frozen, faults), 15 minutes.

``make handoff`` on the same build then wrote 25 files for tcf_part and 34 for tcf_top,
each listed with its SHA-256 under commit 84b63aa in its manifest (work tree clean),
with sign-off's parasitics, and ``make handoff-planted`` failed the renamed port and the
unconstrained output as planted. Its constraint reads equal those of the earlier clean
checkout's hand-off below.

The record
----------

Before the release, on a clean checkout of commit a306093, ``make signoff`` rebuilt both levels to the DEF
files of the working tree's build (SHA-256 4c66928d... for tcf_part, 5204d3cc... for
tcf_top) and passed 17 of its 20 steps in 57 minutes. The partition's whole run ended
SIGNOFF PASS (31 passed; not applicable: frozen, levels, faults). The top's ended
SIGNOFF FAIL on its record alone: runs/signoff.csv still held release 1.0's figures,
and the top's setup slack (+0.149 against +0.489 ns) and cell area (192,070 against
186,110 um2) lay outside the record's 2%. Both strict antenna steps failed without a
report: the deck wrote its report beside the GDS, since make signoff gave it relative
paths (mended at 183fade), and the same check run again with absolute paths passed on
both levels (correlation.rst, section Antenna ratios).

The sign-off command's ``--record`` runs on the same build then wrote runs/signoff.csv,
each in a run of its own, since ``--release`` refuses to record:

- tcf_top: SIGNOFF PASS, 31 passed (not applicable: frozen, faults, record), 14 minutes
  at seven threads.
- tcf_part: SIGNOFF PASS, 30 passed (not applicable: frozen, levels, faults, record),
  32 minutes at seven threads, into a folder of its own beside the top's run, which
  reads the partition's whole run of make signoff.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - tcf_part
     - tcf_top
   * - setup / hold slack, worst over modes and corners
     - +0.151 / +0.072 ns
     - +0.149 / +0.094 ns
   * - die
     - 1,689.12 by 933.66 um, 1,577,064 um2
     - 7,804,168 um2
   * - power at the workload
     - 36.06 mW
     - 155.59 mW
   * - static drop, worst rail
     - 0.020% (VDD)
     - 0.74% (VDD); VSS 0.61%, VDD_UP 0.41%
   * - wire length
     - 1,621,198 um
     - 2,192,869 um
   * - cells
     - 18,913 synthesized, 25,524 placed
     - 7,726 synthesized, 13,614 placed; 79,983 over both levels

Flat timing of both levels, with sign-off's netlists and parasitics (make loop, worst
slack, ns):

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - mode
     - slow setup / hold
     - typical setup / hold
     - fast setup / hold
   * - func
     - +0.265 / +0.248
     - +2.150 / +0.139
     - +2.804 / +0.072
   * - bank_off
     - +0.540 / +0.248
     - +2.150 / +0.139
     - +2.804 / +0.072
   * - scan_shift
     - +19.964 / +0.248
     - +21.230 / +0.139
     - +22.009 / +0.072

The worst setup is the merge loop from u_part3's head back into u_part3, and the worst
hold the partition's SRAM write data (correlation.rst, section Worst flat hold).

Hand-off
--------

``make handoff`` on the clean checkout of a306093 wrote 25 files for tcf_part and 34
for tcf_top. The parasitics are sign-off's SPEF files, equal byte for byte, and the
manifest says so. The constraints of each mode, read on the handed-off netlist with
them in the router's timer, time as follows against sign-off (worst slack, ns, and the
difference in ps):

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - level, mode
     - slow setup / hold
     - typical setup / hold
     - fast setup / hold
   * - tcf_part, func
     - +0.151 / +0.243 (0 / 0)
     - +0.568 / +0.139 (-40 / 0)
     - +0.730 / +0.072 (-43 / 0)
   * - tcf_part, scan_shift
     - +29.087 / +0.243 (-27 / 0)
     - +29.338 / +0.139 (-15 / 0)
     - +29.475 / +0.072 (-22 / 0)
   * - tcf_top, func
     - +0.148 / +0.419 (-1 / -1)
     - +2.145 / +0.211 (0 / 0)
     - +2.800 / +0.098 (0 / 0)
   * - tcf_top, bank_off
     - +0.761 / +0.440 (+8 / -1)
     - +2.145 / +0.216 (0 / 0)
     - +2.800 / +0.098 (0 / 0)
   * - tcf_top, scan_shift
     - +19.959 / +0.314 (-280 / -97)
     - +21.227 / +0.166 (-179 / -40)
     - +22.008 / +0.082 (-125 / -12)

Where the differences are larger than 1 ps, an output whose budget counts from a
reference register decides the figure in most: the partition's hd_wm and scan_out, and
the top's scan_out and s_axi_rdata in scan_shift. The router's timer takes the reference register's clock
arrival from the other side of its window than sign-off's timer, which is the more
pessimistic reading (correlation.rst). The top's bank_off setup at the slow corner reads
8 ps more than sign-off's, which we did not trace.
