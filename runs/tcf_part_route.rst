Partition from placement to GDS
===============================

The partition now runs from the stitched placement through the clock tree,
global and detailed routing to a GDS (``make final LEVEL=tcf_part``), and its
views for the top are written from the routed database (``make views``). Each
stage keeps its database and reruns only when the content of its inputs
changes. The whole flow takes about two minutes on four threads.

Results
-------

Slack from the flow's own timing, one corner a session, with the partition's
constraints and propagated clocks. Placement uses ideal clocks. The routed
figures use the extracted parasitics.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS slow
     - setup WNS fast
     - hold WNS slow
     - hold WNS fast
     - cells
     - utilization
   * - placement
     - +0.833 ns
     -
     - (ideal clocks)
     -
     - 23,195
     - 51.4%
   * - clock tree and repair
     - +0.665 ns
     - +1.308 ns
     - +0.194 ns
     - +0.100 ns
     -
     -
   * - global route and repair
     - +0.683 ns
     - +1.315 ns
     - +0.167 ns
     - +0.099 ns
     -
     -
   * - routed, extracted
     - +0.713 ns
     - +1.328 ns
     - +0.218 ns
     - +0.093 ns
     - 24,832
     - 53.9%

TNS is zero at every stage and corner. Utilization counts cells without fill
over the core less the banks (1,517,956 less 602,601 um2). Of the cells added
after placement, 894 are the clock tree, 268 hold buffers, 169 repair buffers
and 310 antenna diodes.

Global routing ends without overflow. Detailed routing ends with no violation
after eight optimization passes (1,597,569 um of wire, 207,315 vias). Its antenna check found
30 violations, which its repair cleared, and ``check_antennas`` then finds none.

The worst setup paths at the slow corner are the head outputs and ``hd_pop``
into the head registers, then the SRAM reads::

    u_head.hd_wm[17]$_DFF_PN0_ -> hd_wm[17]                           +0.761
    g_bank[1].u_bank.u_sram.u_macro/B_DOUT -> data_word[30]$_DFF_PN0_  +0.783

The worst hold paths at the fast corner end at the SRAMs' write data pins::

    g_channel[5].u_channel.g_entry[0].value[5]$_DFF_PN0_ -> g_bank[1].u_bank.u_sram.u_macro/A_DIN   +0.088

Clock tree
----------

The first tree used a distance between buffers of 160 um. It came out 24 levels
deep, because it repeated the trunk every 160 um across the 1.5 mm partition.
Without that distance the tree spent 485 ps of skew on timing, and the
registers at the ports, which stand next to the clock pin, were clocked early.
A skew bound of 0.2 ns keeps them near the mean arrival that their port
budgets count from. The rows below are from the same placement.

.. list-table::
   :header-rows: 1

   * - tree
     - cells
     - levels
     - latency
     - skew
     - hold buffers
   * - 160 um between buffers
     - 1,743
     - 24
     - 1.71 to 2.28 ns
     - 571 ps
     - 716
   * - no distance, no skew bound
     - 1,091
     - 9
     - 1.03 to 1.51 ns
     - 485 ps
     - 215
   * - no distance, skew bound 0.2 ns
     - 994
     - 9
     - 1.52 to 1.79 ns
     - 273 ps
     - 275

On the final run the bounded tree has 894 cells in 7 levels, 1.38 to 1.49 ns of
latency and 112 ps of skew. Sinks are clustered by 8 for the kit's fanout limit.
Timing repair runs after the tree at both corners, with the constraints read
again so that the port budgets follow the tree, and with 0.05 ns of setup and
0.1 ns of hold margin.

Global routing
--------------

The first adjustments (0.65 on Metal2, 0.5 on Metal3, 0.15 above) left 538
tracks of overflow on 330 gcell edges, 444 of them on Metal2. All of it lay on
the vertical layers at one place, the south-east corner of the north-east bank
(around x = 1390 um, y = 785 um). The configuration bus of the west channels
runs down from the pin cluster beside that bank and turns west at its corner.
Every overflowing edge still had free tracks, so we gave the vertical layers
back their capacity.

.. list-table::
   :header-rows: 1

   * - Metal2
     - Metal3
     - Metal4
     - Metal5
     - overflow after repair
   * - 0.65
     - 0.5
     - 0.15
     - 0.15
     - 542 tracks on 343 edges
   * - 0.5
     - 0.4
     - 0.15
     - 0.15
     - 60 tracks on 52 edges
   * - 0.3
     - 0.3
     - 0.3
     - 0.3
     - 28 tracks on 24 edges
   * - 0.3
     - 0.3
     - 0.1
     - 0.1
     - 4 tracks on 3 edges
   * - 0.3
     - 0.3
     - 0
     - 0.1
     - 5 tracks on 4 edges
   * - 0.2
     - 0.3
     - 0
     - 0.1
     - none

The last row is in use. Metal2 is used to 23% and Metal3 to 33%. The tracks of
Metal1 to Metal5 lie on the cells' grid (0.48 um across, 0.42 um up). The pins
of the partition moved to a 0.48 um step to stay on them, which widened the
north cluster by 25 um.

Each input port's first gate has an antenna diode beside it (310 diodes), since
the partition's abstract carries no antenna values for the wires of the top.
Fill uses fill cells only, without decap.

Sign-off timing
---------------

``signoff run signoff/tcf_part.toml --only slack,electrical,clocks,sdc,constrained,exceptions``
on the routed DEF passes all six checks.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, slow
     - +0.761 ns
   * - setup slack, func, fast
     - +1.364 ns
   * - hold slack, func, slow
     - +0.239 ns
   * - hold slack, func and scan_shift, fast
     - +0.088 ns
   * - clock latency, slow
     - 1.50 ns
   * - clock skew
     - 140 ps
   * - port skew
     - 79 ps
   * - clock slew
     - 57 ps

Sign-off's hold slack is 5 ps below the flow's, at the same SRAM pin.

Layout checks
-------------

Sign-off's placement, macros, grid, routing and antenna checks pass on the
same DEF (no router violation, no open, 25,088 signal nets). Its drc check
passes on the GDS with the extra rules, in 58 minutes on four threads. It does
not look inside the SRAMs and does not check density.

Not checked
-----------

LVS, IR drop and power have not been run on this layout, nor flat timing with
the top. The views take their parasitics from one extraction, which the fast
view shares with the slow one. The clock latency of about 1.5 ns lies inside
the views, so the top's tree must allow for it.
