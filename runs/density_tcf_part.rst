Density of tcf_part
===================

Layout ``build/tcf_part/filled/tcf_part.gds``, top cell tcf_part.
Deck is the kit's KLayout density deck, run as installed, whose rules are those of the SG13G2 layout rules, sections 5.6, 5.9, 5.16 to 5.18, 5.22 and 5.25.
Run is the kit's density deck on release 1.6's filled GDS, build/tcf_part/filled/tcf_part.gds, in which the deck took 401.16 s.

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
     - 36.11
     - AFil.g min 35.00, AFil.g1 max 55.00
     - AFil.g2 min 25.00, AFil.g3 max 65.00
     - 35.60 at (897.76, 137.44) to (1697.76, 937.44)
     - 36.26 at (800, 0) to (1600, 800)
     - 8
     - AFil.g met, AFil.g1 met, AFil.g2 met, AFil.g3 met
   * - GatPoly
     - 18.60
     - GFil.g min 15.00
     - no window rule
     - no window rule
     - no window rule
     - none
     - GFil.g met
   * - Metal1
     - 40.97
     - M1.j min 35.00, M1.k max 60.00
     - M1Fil.h min 25.00, M1Fil.k max 75.00
     - 41.55 at (0, 137.44) to (800, 937.44)
     - 42.61 at (400, 0) to (1200, 800)
     - 8
     - M1.j met, M1.k met, M1Fil.h met, M1Fil.k met
   * - Metal2
     - 32.88
     - M2.j min 35.00, M2.k max 60.00
     - M2Fil.h min 25.00, M2Fil.k max 75.00
     - 30.71 at (800, 137.44) to (1600, 937.44)
     - 33.32 at (0, 0) to (800, 800)
     - 8
     - M2.j not met, M2.k met, M2Fil.h met, M2Fil.k met
   * - Metal3
     - 35.74
     - M3.j min 35.00, M3.k max 60.00
     - M3Fil.h min 25.00, M3Fil.k max 75.00
     - 32.68 at (800, 137.44) to (1600, 937.44)
     - 36.41 at (0, 0) to (800, 800)
     - 8
     - M3.j met, M3.k met, M3Fil.h met, M3Fil.k met
   * - Metal4
     - 41.63
     - M4.j min 35.00, M4.k max 60.00
     - M4Fil.h min 25.00, M4Fil.k max 75.00
     - 38.33 at (800, 137.44) to (1600, 937.44)
     - 44.96 at (0, 0) to (800, 800)
     - 8
     - M4.j met, M4.k met, M4Fil.h met, M4Fil.k met
   * - Metal5
     - 39.05
     - M5.j min 35.00, M5.k max 60.00
     - M5Fil.h min 25.00, M5Fil.k max 75.00
     - 37.25 at (897.76, 137.44) to (1697.76, 937.44)
     - 38.90 at (0, 137.44) to (800, 937.44)
     - 8
     - M5.j met, M5.k met, M5Fil.h met, M5Fil.k met
   * - TopMetal1
     - 34.00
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
     - 36.06 to 36.21
     - 35.60 to 35.76
     - 35.76 to 36.26
     - 35.60 to 36.23
   * - Metal1
     - 41.55 to 41.90
     - 42.28 to 42.58
     - 41.90 to 42.61
     - 41.55 to 42.58
   * - Metal2
     - 33.21 to 33.32
     - 31.39 to 32.20
     - 30.84 to 33.32
     - 30.71 to 33.21
   * - Metal3
     - 36.26 to 36.41
     - 33.48 to 34.17
     - 32.79 to 36.41
     - 32.68 to 36.26
   * - Metal4
     - 44.74 to 44.96
     - 38.84 to 39.54
     - 38.55 to 44.96
     - 38.33 to 44.74
   * - Metal5
     - 38.70 to 38.90
     - 37.25 to 37.70
     - 37.25 to 38.70
     - 37.25 to 38.90
