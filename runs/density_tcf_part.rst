Density of tcf_part
===================

Layout ``build/tcf_part/filled/tcf_part.gds``, top cell tcf_part.
Deck is the kit's KLayout density deck, run as installed, whose rules are those of the SG13G2 layout rules, sections 5.6, 5.9, 5.16 to 5.18, 5.22 and 5.25.
Run is make signoff, the kit's density deck on build/tcf_part/filled/tcf_part.gds, in which the deck took 1784.97 s.

The measured area is 1591548.13 um², the layout's extent since the layout has no prBoundary or EdgeSeal boundary. Its windows are 800 um squares stepped by half their size, with extra windows along the top and right edges, each ratio taken over the window's part inside that area. The run lowered the minimum-window limits to 100% so that every window is reported with its ratio. Global limits are as printed in the deck's Density Report, window limits are the kit's rule values, and a window maximum counts as met only when the deck left no marker at the kit's limit.

.. list-table::
   :header-rows: 1

   * - layer
     - global %
     - global limits %
     - window limits %
     - least window %
     - greatest window %
     - windows
     - verdict
   * - Activ
     - 35.96
     - AFil.g min 35.00, AFil.g1 max 55.00
     - AFil.g2 min 25.00, AFil.g3 max 65.00
     - 35.60 at (897.76, 137.44) to (1697.76, 937.44)
     - 36.17 at (0, 137.44) to (800, 937.44)
     - 8
     - AFil.g met, AFil.g1 met, AFil.g2 met, AFil.g3 met
   * - GatPoly
     - 18.54
     - GFil.g min 15.00
     - no window rule
     - no window rule
     - no window rule
     - none
     - GFil.g met
   * - Metal1
     - 41.69
     - M1.j min 35.00, M1.k max 60.00
     - M1Fil.h min 25.00, M1Fil.k max 75.00
     - 42.08 at (0, 137.44) to (800, 937.44)
     - 43.23 at (400, 0) to (1200, 800)
     - 8
     - M1.j met, M1.k met, M1Fil.h met, M1Fil.k met
   * - Metal2
     - 33.20
     - M2.j min 35.00, M2.k max 60.00
     - M2Fil.h min 25.00, M2Fil.k max 75.00
     - 30.86 at (800, 137.44) to (1600, 937.44)
     - 33.31 at (0, 0) to (800, 800)
     - 8
     - M2.j not met, M2.k met, M2Fil.h met, M2Fil.k met
   * - Metal3
     - 36.15
     - M3.j min 35.00, M3.k max 60.00
     - M3Fil.h min 25.00, M3Fil.k max 75.00
     - 32.99 at (800, 137.44) to (1600, 937.44)
     - 36.35 at (0, 0) to (800, 800)
     - 8
     - M3.j met, M3.k met, M3Fil.h met, M3Fil.k met
   * - Metal4
     - 41.67
     - M4.j min 35.00, M4.k max 60.00
     - M4Fil.h min 25.00, M4Fil.k max 75.00
     - 37.69 at (800, 137.44) to (1600, 937.44)
     - 44.91 at (0, 0) to (800, 800)
     - 8
     - M4.j met, M4.k met, M4Fil.h met, M4Fil.k met
   * - Metal5
     - 39.88
     - M5.j min 35.00, M5.k max 60.00
     - M5Fil.h min 25.00, M5Fil.k max 75.00
     - 37.07 at (897.76, 137.44) to (1697.76, 937.44)
     - 39.52 at (0, 137.44) to (800, 937.44)
     - 8
     - M5.j met, M5.k met, M5Fil.h met, M5Fil.k met
   * - TopMetal1
     - 34.53
     - TM1.c min 25.00, TM1.d max 70.00
     - no window rule
     - no window rule
     - no window rule
     - none
     - TM1.c met, TM1.d met
   * - TopMetal2
     - 0.00
     - TM2.c min 25.00, TM2.d max 70.00
     - no window rule
     - no window rule
     - no window rule
     - none
     - TM2.c not met, TM2.d met

Windows along each edge of the measured area, least and greatest %:

.. list-table::
   :header-rows: 1

   * - layer
     - west
     - east
     - south
     - north
   * - Activ
     - 35.96 to 36.17
     - 35.60 to 35.75
     - 35.75 to 36.04
     - 35.60 to 36.17
   * - Metal1
     - 42.08 to 42.44
     - 42.54 to 42.88
     - 42.44 to 43.23
     - 42.08 to 42.99
   * - Metal2
     - 33.21 to 33.31
     - 30.88 to 31.82
     - 31.25 to 33.31
     - 30.86 to 33.21
   * - Metal3
     - 36.20 to 36.35
     - 33.40 to 34.17
     - 33.27 to 36.35
     - 32.99 to 36.20
   * - Metal4
     - 44.65 to 44.91
     - 37.83 to 38.71
     - 38.12 to 44.91
     - 37.69 to 44.65
   * - Metal5
     - 39.36 to 39.52
     - 37.07 to 38.13
     - 37.93 to 39.36
     - 37.07 to 39.52
