First placement of the partition
================================

The partition was synthesized from the RTL with ``STAGE_DEPTH`` 2 and placed with
``make place check picture LEVEL=tcf_part`` (four threads), at the slow corner
with 5% derates, 250 ps of setup uncertainty and ideal clocks. Every flop is its
scan twin, and the 100 clock gates of the RTL are in place. The chains are not
stitched yet: each scan flop shifts its own output back in.

Synthesis gave 18,867 cells (4,817 registers, 100 clock gates) and 369,300 um2
of cells besides the four banks, 439,300 um2 with the scan twins. With 8% for the
placer's buffers, at 52% of the core less the banks' 602,600 um2, the floorplan
script made the die 1540.32 by 1020.60 um (core 1521.12 by 997.92 um, 264 rows).

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - plain placement
     - timing-driven
     - timing-driven, setup repair
   * - setup WNS, slow corner
     - -2.379 ns
     - -0.787 ns
     - +0.828 ns
   * - setup TNS
     - -289.5 ns
     - -4.6 ns
     - 0.0 ns
   * - hold WNS, ideal clocks
     - -0.482 ns
     - -0.471 ns
     - -0.471 ns
   * - placed cells (without banks)
     - 23,305
     - 23,579
     - 23,167
   * - utilization (cells over core less banks)
     - 51.7%
     - 51.7%
     - 51.2%

With plain placement the worst paths ran from the banks' head buffers into the
head stage's hold register and ``hd_wm``, which stand at the north-east pin
cluster, 1 to 2 mm from the banks in the south-west. The select that loads the
24-bit hold register reached its loads through a chain of ``buf_1`` and
``inv_1`` cells with 0.6 to 0.9 ns of slew::

    -2.379  g_bank[1].u_bank.g_buffer[3].u_buffer.count[2]$_DFF_PN0_ -> u_head.hold[3]$_DFFE_PN0P_
    -2.322  g_bank[1].u_bank.g_buffer[3].u_buffer.count[2]$_DFF_PN0_ -> u_head.hd_wm[3]$_DFF_PN0_

Timing-driven placement (``GPL_TIMING_DRIVEN = 1``) pulled these cells together,
and a setup repair after detailed placement (``place_repair.tcl``) sized up the
weak drivers and rebuilt the buffer chain (1,409 cells resized, 465 buffers in,
749 out). The worst paths are now the SRAM reads into the registered read data,
which the access time sets (6.92 ns with the late derate)::

    g_bank[3].u_bank.u_sram.u_macro/B_DOUT[4]
    g_bank[3].u_bank.data_word[4]$_DFF_PN0_/D
    slack (MET)                                          0.828

The result no longer moves with the placer's target density: 0.60, 0.67 and
0.70 gave +0.828, +0.826 and +0.834 ns.

The ports keep margin on their budgets: ``hd_pop`` reaches the head registers
1.11 ns after the pin (slack +1.10 ns), and the head outputs reach the pins
0.69 ns after the clock edge (slack +1.06 ns).

The hold figure is from ideal clocks. Its worst paths end at the banks' write
data pins (from ``g_channel[5].u_channel.g_entry[0]``), which hold repair after
the clock tree must cover.

Checks
------

The floorplan rules pass but one: no scan chain is stitched yet (``FAIL scan 0
chains through 4817 scan flops, wants 4``). The supply nets pass
``check_power_grid``, and the CI checks and the equivalence of the placed
netlist with the RTL pass on the same run.

Not checked
-----------

No clock tree, routing, fast corner or IR drop yet. The die (1020.60 um high)
is 90 um taller than the plan's estimate of 930 um, because scan takes each flop
from 49 to 64 um2 and repair adds 8%. The clock tree and hold repair will raise
the utilization further. The split of the ``hd_pop`` loop is still to be checked
in flat timing with the top.
