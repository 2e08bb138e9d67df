Release 1.0 runs
================

The exit criteria were run on a clean checkout of commit 066271e, the release, with an
empty build folder: ``make signoff``, then the sign-off command's ``--release`` runs of
both levels and ``make handoff`` on its results. The same runs had passed earlier on a
clean checkout of commit f6d48c2, on a machine that had built nothing before; the
commits between them record those runs and add the bank-off run's log to the hand-off. Both rebuilt the
layouts of commit 98d76a7 (tcf_top_outline.rst) from the sources, to the same DEF files
(SHA-256 f558a78c...ac047 for tcf_part and 8028cc19...0cb0 for tcf_top; the GDS files
carry their date and differ), and every figure that the sign-off command wrote equals the
one recorded in signoff.csv, to the last digit it holds. Only the bench's own run time
differed between the runs.

make signoff
------------

18 steps passed and none failed, in 57 minutes (3,429 s; 3,522 s at f6d48c2). The
partition's whole run shared the machine with its ``--release`` run, which made it
slower than alone.

.. list-table::
   :header-rows: 1
   :widths: 62 12 26

   * - step
     - time
     - result
   * - partition to GDS, its views and pin order
     - 88 s
     - 18,913 cells synthesized; no router violation
   * - top to GDS and its pin order
     - 77 s
     - 7,703 cells synthesized; no router violation
   * - isolation structure of the final netlists
     - 3 s
     - 618 input and 168 output bits of u_part2 and u_part3 clamped
   * - isolation check seen to fail on a planted final netlist
     - 14 s
     - all five planted faults found
   * - sign-off of tcf_part
     - 2,094 s
     - SIGNOFF PASS, 31 passed (N/A: frozen, levels, faults)
   * - sign-off of tcf_top
     - 748 s
     - SIGNOFF PASS, 32 passed (N/A: frozen, faults)
   * - floorplan and scan rules of tcf_part, of tcf_top
     - 0 s, 1 s
     - passed
   * - both levels timed flat in every mode and corner
     - 59 s
     - setup +0.205 ns, hold +0.017 ns worst (table below)
   * - flat timing verdict seen to fail on a cut period
     - 3 s
     - failed as planted
   * - supply drop along the partitions' pins
     - 10 s
     - 0.0038% on VDD at the peak with a uniform load, 0.0063% with the load per
       instance
   * - supply drop check seen to fail
     - 12 s
     - all three planted grids failed or were refused
   * - four-state reset runs
     - 3 s
     - three orders of the two resets
   * - isolation structure (synthesized from the RTL)
     - 6 s
     - 618 and 168 bits clamped
   * - scan shift through the partition's chains
     - 2 s
     - 4 chains of 1,205, 1,204, 1,204 and 1,204 flops, 0 mismatches
   * - scan shift through the top's chains
     - 3 s
     - 20 chains: 16 through the partitions as above, and the top's own 284, 283,
       283 and 284; 0 mismatches
   * - four-state run with the upper bank unknown
     - 115 s
     - 3,649 events checked, 2,426 of them while the bank was off (below)
   * - four-state run seen to fail with a clamp enable tied off
     - 191 s
     - both planted netlists failed

Sign-off figures
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - tcf_part
     - tcf_top
   * - setup / hold slack, worst over modes and corners
     - +0.107 / +0.045 ns
     - +0.489 / +0.143 ns
   * - die
     - 1,689.12 by 933.66 um, 1,577,064 um2
     - 7,804,168 um2
   * - power at the workload
     - 35.77 mW
     - 154.13 mW
   * - static drop, worst rail
     - 0.021%
     - 0.73% (VDD)
   * - wire length
     - 1,626,708 um
     - 2,167,049 um
   * - cells over both levels
     - 18,215 logic cells
     - 79,963

Flat timing of both levels, with sign-off's netlists and parasitics (worst slack, ns):

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - mode
     - slow setup / hold
     - typical setup / hold
     - fast setup / hold
   * - func
     - +0.205 / +0.226
     - +2.198 / +0.079
     - +2.800 / +0.017
   * - bank_off
     - +0.424 / +0.226
     - +2.198 / +0.079
     - +2.800 / +0.017
   * - scan_shift
     - +20.148 / +0.225
     - +21.545 / +0.079
     - +22.353 / +0.017

Bank-off netlist simulation
---------------------------

The four-state run of both levels' final netlists (make -f tests/tests.mk
iso-netlist-top) enables channels 0 to 31, forces every net of u_part2 and u_part3
(25,642 in each) and their SRAM arrays unknown from the isolation edge, and watches
the 168 output and 618 input clamps. It checked 3,649 events against the reference
model: 1,206 of the lower bank while the bank was off by bank_en and 1,220 while it was
off by rail_good, with skews from -23 to +24 samples and evt_ready low in 1,035 of
4,932 cycles; after each power-up, 144 and 181 events of the upper bank. It took 114 s
(92 s at f6d48c2, with the same figures).

Release runs
------------

``signoff run signoff/LEVEL.toml --release`` on the build of make signoff:

- tcf_part: SIGNOFF PASS, 31 passed (N/A: frozen, levels, faults), 19 minutes at four
  threads beside make signoff.
- tcf_top: SIGNOFF PASS, 32 passed (N/A: frozen, faults), 14 minutes at eight threads,
  after make signoff had ended.

At f6d48c2 both passed as well. There, a first ``--release`` run of the top, started
while make signoff's run of the partition was still going, ended in ERROR at lvs: the
check of the levels reads the partition's whole run under build/signoff, which that run
had emptied and not yet written. Run again once make signoff had ended, it passed.

Hand-off
--------

``make handoff`` on the same build wrote 25 files for tcf_part and 34 for tcf_top, each
listed with its SHA-256 under commit 066271e in its manifest, and ``make handoff-planted``
failed the renamed port and the unconstrained output as planted. The constraints of
each mode, read on the handed-off netlist with the handed-off SPEF, time as follows
(worst slack, ns):

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - level, mode
     - slow setup / hold
     - typical setup / hold
     - fast setup / hold
   * - tcf_part, func
     - +0.009 / +0.188
     - +0.455 / +0.083
     - +0.653 / +0.019
   * - tcf_part, scan_shift
     - +28.883 / +0.188
     - +29.211 / +0.083
     - +29.395 / +0.019
   * - tcf_top, func
     - +0.245 / +0.440
     - +2.180 / +0.223
     - +2.788 / +0.116
   * - tcf_top, bank_off
     - +0.594 / +0.445
     - +2.180 / +0.233
     - +2.788 / +0.130
   * - tcf_top, scan_shift
     - +20.290 / +0.235
     - +21.621 / +0.102
     - +22.401 / +0.021

The handed-off SPEF comes from one extraction with the technology's via resistance,
scaled by each corner's capacitance factor, and reads less slack than sign-off's own
extraction: the partition's setup at the slow corner is +0.009 ns against sign-off's
+0.107, and its hold at the fast corner +0.019 ns against +0.045. Both stay met.
