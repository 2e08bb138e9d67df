Scan chains of the partition
============================

The 4,817 scan flops are stitched into four chains from ``scan_in[3:0]`` to
``scan_out[3:0]`` right after global placement (``scan_stitch.tcl``, the
post-global-placement hook), so that resizing, the clock tree and hold repair
all see the chains. The chains hold 1,205, 1,204, 1,204 and 1,204 flops.

Ordering
--------

All eight scan ports stand in the north pin cluster, so every chain has to leave
the cluster and come back to it. We split the flops by their bearing from the
cluster into four wedges of equal count. A chain runs out along one half of its
wedge and back along the other, in rings of growing distance from the cluster,
and crosses each ring in turns of alternating direction. The chain's first and
last flops are then next to the pins, and no long wire leaves the cluster.

The ring width sets the length of the chains. Summed Manhattan distances between
neighbouring cells of a chain, on the same global placement:

.. list-table::
   :header-rows: 1

   * - ring width
     - 10 um
     - 15 um
     - 20 um
     - 25 um
     - 35 um
     - 50 um
   * - chain wire
     - 98.9 mm
     - 81.4 mm
     - 78.3 mm
     - 82.1 mm
     - 98.5 mm
     - 125.7 mm

We use 20 um, about 16 um of wire a flop. Narrower rings cross the wedge more
often than they gain, wider ones zigzag inside the ring.

Ports and scan enable
---------------------

The RTL ties ``scan_out`` low. The stitch removes the four tie cells and drives
each ``scan_out`` through a ``sg13g2_buf_2`` from the chain's last flop, and each
``scan_in`` enters through another, so that every switching port has a buffer
as sign-off asks.

``scan_en`` reaches the 4,817 flops and the 100 clock gates through a tree that
the placement's design repair builds for the fanout limit of 8. On the routed
partition the tree has 899 buffers in 15 levels, and no net in it drives more
than 8 pins.

Checks
------

``make ci-floorplan`` passes with ``PASS scan 4 chains through 4817 scan
flops, wants 4``. Its chain walk stopped at the first cell that was not a scan
flop, so it counted 1 chain of 4 once the port buffers and the setup repair's
inverter pairs stood in the chains. The walk now passes buffers, inverters and
delay cells. On a copy of the placement with one chain cut on purpose it
reports ``FAIL scan 3 chains``.

The placed netlist with the chains is equivalent to the RTL with ``scan_en``
held low and the scan outputs left out (``make ci-flow``).

The same walk on the routed partition finds all four chains, with every flop
reached through an even number of inverters, so no chain inverts its data.

Not checked
-----------

No simulation shifts a pattern through the chains yet. The chain order is
written nowhere but the layout database.
